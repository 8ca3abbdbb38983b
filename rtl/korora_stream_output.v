// Output stream port with landing buffer and credits
//
// Beats are issued against credits, one for each beat the landing ring and
// the pin register can hold, and return from the slices after a fixed delay.
// Every beat is written into the ring, and when the ring is empty it is also
// loaded straight into the pin register, whose read pointer then skips the
// entry. The ready pin only advances the head, and the credit comes back one
// cycle after a transfer through the registered copy of ready, and it can
// be spent in that same cycle.

module korora_stream_output #(
    parameter DEPTH = 5
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         issue,
    output wire         credit,

    input  wire         write,
    input  wire [511:0] write_data,
    input  wire         write_last,
    input  wire         write_raw,

    output reg  [511:0] pin_data,
    output reg          pin_valid,
    output reg          pin_last,
    input  wire         pin_ready,

    output wire         sent_last,
    output wire         sent_raw,
    output wire         busy
);

    localparam CREDITS = DEPTH + 1;

    // landing ring
    wire [513:0] ring [0:DEPTH-1];
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [2:0]   ring_count;
    reg          pin_raw;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire entry_clk;

            korora_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && write_pointer == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [513:0] value;

            always @(posedge entry_clk) begin
                value <= {write_raw, write_last, write_data};
            end

            assign ring[e] = value;
        end
    endgenerate

    wire         ring_empty = (ring_count == 3'd0);
    wire         advance = !pin_valid || pin_ready;
    wire         take = advance && (!ring_empty || write);
    wire [513:0] next = ring_empty ? {write_raw, write_last, write_data} : ring[read_pointer];

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            ring_count    <= 3'd0;
        end else begin
            if (write) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (take) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            ring_count <= ring_count + {2'd0, write} - {2'd0, take};
        end
    end

    // pin register at the head
    always @(posedge clk) begin
        if (!reset_n) begin
            pin_valid <= 1'b0;
        end else if (advance) begin
            pin_valid <= !ring_empty || write;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            pin_data <= next[511:0];
            pin_last <= next[512];
            pin_raw  <= next[513];
        end
    end

    // credit return
    reg       ready_q;
    reg       sent_valid_q;
    reg       sent_last_q;
    reg       sent_raw_q;
    reg [2:0] credits;

    wire transferred = ready_q && sent_valid_q;

    always @(posedge clk) begin
        ready_q <= pin_ready;
        if (!reset_n) begin
            sent_valid_q <= 1'b0;
            credits      <= CREDITS;
        end else begin
            sent_valid_q <= pin_valid;
            credits      <= credits - {2'd0, issue} + {2'd0, transferred};
        end
        sent_last_q <= pin_last;
        sent_raw_q  <= pin_raw;
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(issue && credits == 3'd0 && !transferred));
            assert (!(write && !take && ring_count == DEPTH));
        end
    end

    assign credit    = (credits != 3'd0) || transferred;
    assign sent_last = transferred && sent_last_q;
    assign sent_raw  = transferred && sent_last_q && sent_raw_q;
    assign busy      = (credits != CREDITS);

endmodule
