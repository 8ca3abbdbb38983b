// Slice output FIFO, 16 words

module korora_output_fifo (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        pop,
    output reg  [63:0] pop_data,
    output reg  [4:0]  count
);

    wire [1023:0] storage;
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;

    // pointers and level
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + {4'd0, push} - {4'd0, pop};
        end
    end

    // storage, one clock gate a word
    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : word
            wire       word_clock;
            reg [63:0] value;

            korora_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && write_pointer == w),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                value <= push_data;
            end

            assign storage[64*w +: 64] = value;
        end
    endgenerate

    // read register
    always @(posedge clk) begin
        if (pop) begin
            pop_data <= storage[64*read_pointer +: 64];
        end
    end

    always @(posedge clk) begin
        assert (reset || !(push && count == 5'd16));
        assert (reset || !(pop && count == 5'd0));
    end

endmodule
