// Input stream port with pin registers and skid buffer
//
// Beats are counted at the pin register, so block boundaries and the
// classification of memory blocks are known before a beat is stored. Ready
// rises when the scheduler opens the input and falls after the block's final
// beat, and the two beats that slip in after that wait in the skid buffer for
// the next slot. While a block is in ARRIVE the skid buffer drains
// first and the pin register bypasses it once it is empty.

module korora_stream_input #(
    parameter MEMORY = 0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [511:0] pin_data,
    input  wire         pin_valid,
    input  wire         pin_last,
    output wire         pin_ready,

    input  wire         open,
    output wire         waiting,

    output wire         beat_valid,
    output wire [511:0] beat_data,
    output wire [31:0]  beat_group_max,
    output wire         beat_first,
    output wire         beat_end,
    output wire [1:0]   beat_kind
);

    localparam KIND_CODED     = 2'd0;
    localparam KIND_RAW       = 2'd1;
    localparam KIND_MALFORMED = 2'd2;
    localparam WIDTH          = 512 + 32 + 4;

    // pin registers
    reg          ready;
    reg          ready_delayed;
    reg          valid_q;
    reg          last_q;
    reg  [511:0] data_q;
    wire         pin_clk;

    korora_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk) begin
        data_q <= pin_data;
        last_q <= pin_last;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q       <= 1'b0;
            ready_delayed <= 1'b0;
        end else begin
            valid_q       <= pin_valid;
            ready_delayed <= ready;
        end
    end

    wire arrived = valid_q && ready_delayed;

    // group maxima of the exponents
    wire [31:0] group_max;

    genvar g;
    generate
        if (MEMORY == 0) begin : g_max
            for (g = 0; g < 4; g = g + 1) begin : g_group
                wire [7:0] e0 = data_q[128*g +   0 + 14 : 128*g +   0 + 7];
                wire [7:0] e1 = data_q[128*g +  16 + 14 : 128*g +  16 + 7];
                wire [7:0] e2 = data_q[128*g +  32 + 14 : 128*g +  32 + 7];
                wire [7:0] e3 = data_q[128*g +  48 + 14 : 128*g +  48 + 7];
                wire [7:0] e4 = data_q[128*g +  64 + 14 : 128*g +  64 + 7];
                wire [7:0] e5 = data_q[128*g +  80 + 14 : 128*g +  80 + 7];
                wire [7:0] e6 = data_q[128*g +  96 + 14 : 128*g +  96 + 7];
                wire [7:0] e7 = data_q[128*g + 112 + 14 : 128*g + 112 + 7];
                wire [7:0] m01 = (e0 > e1) ? e0 : e1;
                wire [7:0] m23 = (e2 > e3) ? e2 : e3;
                wire [7:0] m45 = (e4 > e5) ? e4 : e5;
                wire [7:0] m67 = (e6 > e7) ? e6 : e7;
                wire [7:0] m03 = (m01 > m23) ? m01 : m23;
                wire [7:0] m47 = (m45 > m67) ? m45 : m67;
                assign group_max[8*g+7:8*g] = (m03 > m47) ? m03 : m47;
            end
        end else begin : g_no_max
            assign group_max = 32'd0;
        end
    endgenerate

    // block tracking
    reg  [8:0] count;
    reg        dropping;

    wire       final_beat = (count == 9'd255);
    wire       first      = (count == 9'd0);
    wire       ends;
    wire       starts_drop;
    wire [1:0] kind;

    generate
        if (MEMORY == 0) begin : g_network
            assign ends        = final_beat;
            assign starts_drop = 1'b0;
            assign kind        = KIND_CODED;
        end else begin : g_memory
            assign ends        = last_q || final_beat;
            assign starts_drop = final_beat && !last_q;
            assign kind        = (last_q && final_beat) ? KIND_RAW :
                                 (last_q && count >= 9'd130) ? KIND_CODED :
                                 KIND_MALFORMED;
        end
    endgenerate

    wire keep       = arrived && !dropping;
    wire end_beat   = keep && ends;
    wire drop_done  = arrived && dropping && last_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            count    <= 9'd0;
            dropping <= 1'b0;
        end else if (keep) begin
            count    <= ends ? 9'd0 : count + 9'd1;
            dropping <= starts_drop;
        end else if (drop_done) begin
            dropping <= 1'b0;
        end
    end

    // skid buffer
    wire [WIDTH-1:0] skid [0:1];
    reg              skid_end [0:1];
    reg              write_pointer;
    reg              read_pointer;
    reg  [1:0]       skid_count;
    reg              active;

    wire [WIDTH-1:0] incoming = {kind, end_beat, first, group_max, data_q};
    wire             skid_empty = (skid_count == 2'd0);
    wire             bypass = active && skid_empty;
    wire             push = keep && !bypass;
    wire             pop = active && !skid_empty;
    wire [WIDTH-1:0] head = skid_empty ? incoming : skid[read_pointer];

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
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

            assign skid[e] = value;

            always @(posedge clk) begin
                if (!reset_n) begin
                    skid_end[e] <= 1'b0;
                end else if (push && write_pointer == e) begin
                    skid_end[e] <= end_beat;
                end else if (pop && read_pointer == e) begin
                    skid_end[e] <= 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            skid_count    <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
            skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(push && !pop && skid_count == 2'd2));
        end
    end

    // delivery to the deal
    assign beat_valid     = active && (!skid_empty || keep);
    assign beat_data      = head[511:0];
    assign beat_group_max = head[543:512];
    assign beat_first     = head[544];
    assign beat_end       = head[545];
    assign beat_kind      = head[547:546];

    always @(posedge clk) begin
        if (!reset_n) begin
            active <= 1'b0;
        end else if (open) begin
            active <= 1'b1;
        end else if (beat_valid && beat_end) begin
            active <= 1'b0;
        end
    end

    // ready control
    // A block that ended inside the skid buffer or the pin register is
    // already complete, so ready stays low when its slot opens. Ready falls
    // two cycles after the final beat, which fills the skid buffer with the
    // next block's first two beats and hides the ready round trip at its
    // slot start.
    wire end_pending = skid_end[0] || skid_end[1] || end_beat;
    reg  closing;

    always @(posedge clk) begin
        if (!reset_n) begin
            ready   <= 1'b0;
            closing <= 1'b0;
        end else if (open && !end_pending) begin
            ready <= 1'b1;
        end else if (closing) begin
            ready   <= 1'b0;
            closing <= 1'b0;
        end else if (ready && ((end_beat && !starts_drop) || drop_done)) begin
            closing <= 1'b1;
        end
    end

    assign pin_ready = ready;
    assign waiting   = !active && !ready && !dropping && (!skid_empty || valid_q);

endmodule
