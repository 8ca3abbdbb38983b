// Prefetch banks for the last words a CODE reads

module korora_prefetch (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire        write_bank,
    input  wire [3:0]  write_index,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire        read_bank,
    input  wire [3:0]  read_index,
    output reg  [63:0] read_data
);

    // one clock gate a word, so the words need no load enable
    wire [2047:0] words;

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : word
            wire       word_clock;
            reg [63:0] value;

            korora_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && {write_bank, write_index} == w),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                value <= write_data;
            end

            assign words[64*w +: 64] = value;
        end
    endgenerate

    // one cycle of latency, like the staging SRAMs
    always @(posedge clk) begin
        if (read) begin
            read_data <= words[64*{read_bank, read_index} +: 64];
        end
    end

endmodule
