// Header queue of encode blocks on their way to mem_out
//
// Each encode block's table is written here when it is normalized, the raw
// decision is attached in block order during BUILD, and the merge reads the
// entry when the block's output starts.

module korora_header_queue (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         write,
    input  wire [7:0]   write_max,
    input  wire [287:0] write_freq,

    input  wire         decide,
    input  wire         decide_raw,

    output wire         head_valid,
    output wire         head_decided,
    output wire         head_raw,
    output wire [7:0]   head_max,
    output wire [287:0] head_freq,
    input  wire         pop
);

    localparam DEPTH = 4;

    wire [295:0] entry [0:DEPTH-1];
    reg [DEPTH-1:0] decided;
    reg [DEPTH-1:0] raw;
    reg [1:0] write_pointer;
    reg [1:0] decide_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;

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

            reg [295:0] value;

            always @(posedge entry_clk) begin
                value <= {write_max, write_freq};
            end

            assign entry[e] = value;

            always @(posedge clk) begin
                if (!reset_n) begin
                    decided[e] <= 1'b0;
                    raw[e]     <= 1'b0;
                end else if (write && write_pointer == e) begin
                    decided[e] <= 1'b0;
                end else if (decide && decide_pointer == e) begin
                    decided[e] <= 1'b1;
                    raw[e]     <= decide_raw;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer  <= 2'd0;
            decide_pointer <= 2'd0;
            read_pointer   <= 2'd0;
            count          <= 3'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (decide) begin
                decide_pointer <= decide_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'b0, write} - {2'b0, pop};
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(write && !pop && count == DEPTH));
            assert (!(pop && count == 3'd0));
        end
    end

    assign head_valid   = (count != 3'd0);
    assign head_decided = decided[read_pointer];
    assign head_raw     = raw[read_pointer];
    assign head_max     = entry[read_pointer][295:288];
    assign head_freq    = entry[read_pointer][287:0];

endmodule
