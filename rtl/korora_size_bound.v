// Raw-size bound of the slice's share, four symbols a cycle

module korora_size_bound (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire [287:0] table_freq,
    input  wire [340:0] counts,
    output reg          done,
    output reg          fit
);

    integer s;

    // longest code of each symbol
    function [3:0] code_limit;
        input [8:0] frequency;
        begin
            if (frequency[8]) code_limit = 4'd0;
            else if (frequency[7]) code_limit = 4'd1;
            else if (frequency[6]) code_limit = 4'd2;
            else if (frequency[5]) code_limit = 4'd3;
            else if (frequency[4]) code_limit = 4'd4;
            else if (frequency[3]) code_limit = 4'd5;
            else if (frequency[2]) code_limit = 4'd6;
            else if (frequency[1]) code_limit = 4'd7;
            else code_limit = 4'd8;
        end
    endfunction

    reg [127:0] limits;

    always @(posedge clk) begin
        if (start) begin
            for (s = 0; s < 32; s = s + 1) begin
                limits[4*s +: 4] <= code_limit(table_freq[9*s +: 9]);
            end
        end
    end

    // step through the bins
    reg        running;
    reg [3:0]  step;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            step <= 4'd0;
        end else if (start) begin
            running <= 1'b1;
            step <= 4'd0;
        end else if (running) begin
            step <= step + 4'd1;
            if (step == 4'd7) begin
                running <= 1'b0;
            end
        end
    end

    // bin 31 is not counted by the histogram, so it selects zero here
    wire [351:0] padded_counts = {11'd0, counts};
    reg  [43:0]  step_counts;
    reg  [15:0]  step_limits;
    reg          step_valid;
    reg          step_final;

    always @(posedge clk) begin
        if (reset) begin
            step_valid <= 1'b0;
            step_final <= 1'b0;
        end else begin
            step_valid <= running;
            step_final <= running && step == 4'd7;
        end
    end

    always @(posedge clk) begin
        if (running) begin
            step_counts <= padded_counts[44*step[2:0] +: 44];
            step_limits <= limits[16*step[2:0] +: 16];
        end
    end

    // accumulate
    reg  [15:0] total;
    reg  [10:0] counted;
    reg  [15:0] step_sum;
    reg  [12:0] step_count_sum;

    always @* begin
        step_sum = 16'd0;
        step_count_sum = 13'd0;
        for (s = 0; s < 4; s = s + 1) begin
            step_sum = step_sum + step_counts[11*s +: 11] * step_limits[4*s +: 4];
            step_count_sum = step_count_sum + {2'd0, step_counts[11*s +: 11]};
        end
    end

    reg        escape_valid;
    wire [10:0] escapes = 11'd1024 - counted;
    wire [4:0]  escape_limit = {1'b0, limits[127:124]} + 5'd8;
    wire [15:0] bound = total + escapes * escape_limit;

    always @(posedge clk) begin
        if (reset) begin
            escape_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            escape_valid <= step_final;
            done <= escape_valid;
        end
    end

    // 8193 + bound <= 253 x 64
    always @(posedge clk) begin
        if (start) begin
            total <= 16'd0;
            counted <= 11'd0;
        end else if (step_valid) begin
            total <= total + step_sum;
            counted <= counted + step_count_sum[10:0];
        end
        if (escape_valid) begin
            fit <= bound <= 16'd7999;
        end
    end

endmodule
