// Table queue and broadcast to the slices
//
// Tables enter in block order and the oldest one stays on the broadcast
// until every slice has pulsed table_taken, after which table_seq flips for
// the next one. A decode table waits while an encode block that arrived
// before it is still in the histogram merge, so the order holds.

module korora_table_broadcast (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         encode_end,
    input  wire         encode_valid,
    input  wire [7:0]   encode_max,
    input  wire [287:0] encode_freq,

    input  wire         decode_request,
    input  wire [1:0]   decode_kind,
    input  wire [7:0]   decode_max,
    input  wire [287:0] decode_freq,
    output wire         decode_accept,

    input  wire [7:0]   taken,

    output wire         table_valid,
    output reg          table_seq,
    output wire [1:0]   table_kind,
    output wire [7:0]   table_max,
    output wire [287:0] table_freq
);

    localparam DEPTH = 3;
    localparam WIDTH = 2 + 8 + 288;

    // order between directions
    reg encode_pending;

    always @(posedge clk) begin
        if (!reset_n) begin
            encode_pending <= 1'b0;
        end else if (encode_end) begin
            encode_pending <= 1'b1;
        end else if (encode_valid) begin
            encode_pending <= 1'b0;
        end
    end

    assign decode_accept = decode_request && !encode_pending && !encode_end;

    // queue
    wire [WIDTH-1:0] entry [0:DEPTH-1];
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    reg  [1:0]       count;

    wire             push = encode_valid || decode_accept;
    wire [WIDTH-1:0] incoming = encode_valid ? {2'd0, encode_max, encode_freq} :
                                               {decode_kind, decode_max, decode_freq};

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire entry_clk;

            korora_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && write_pointer == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [WIDTH-1:0] value;

            always @(posedge entry_clk) begin
                value <= incoming;
            end

            assign entry[e] = value;
        end
    endgenerate

    // collect the takes
    reg  [7:0] seen;
    wire [7:0] seen_now = seen | taken;
    wire       pop = (count != 2'd0) && (&seen_now);

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 2'd0;
            seen          <= 8'd0;
            table_seq     <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
                table_seq    <= !table_seq;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
            seen  <= pop ? 8'd0 : seen_now;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(encode_valid && decode_accept));
            assert (!(push && !pop && count == DEPTH));
            assert (!(taken != 8'd0 && count == 2'd0));
        end
    end

    assign table_valid = (count != 2'd0);
    assign table_kind  = entry[read_pointer][297:296];
    assign table_max   = entry[read_pointer][295:288];
    assign table_freq  = entry[read_pointer][287:0];

endmodule
