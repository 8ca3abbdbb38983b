// Exponent histogram of an encode block against its running maximum

module korora_histogram (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire         beat_last,
    input  wire [63:0]  beat_data,
    input  wire [7:0]   beat_max,
    output reg          hist_valid,
    output reg  [340:0] hist_bins
);

    integer k;
    integer s;

    // symbols and rise of the maximum
    reg         first_beat;
    reg  [7:0]  block_max;
    reg  [7:0]  rise;
    reg  [8:0]  difference [0:3];
    reg         symbol_valid;
    reg         symbol_last;
    reg  [4:0]  symbol_shift;
    reg  [3:0]  symbol_hit;
    reg  [19:0] symbol_value;

    always @* begin
        rise = first_beat ? 8'd0 : beat_max - block_max;
        for (k = 0; k < 4; k = k + 1) begin
            difference[k] = {1'b0, beat_max} - {1'b0, beat_data[16*k+14 -: 8]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            first_beat <= 1'b1;
            symbol_valid <= 1'b0;
        end else begin
            symbol_valid <= beat_valid;
            if (beat_valid) begin
                first_beat <= beat_last;
            end
        end
    end

    // a rise past 30 clears every bin, so 31 stands for all of them
    always @(posedge clk) begin
        if (beat_valid) begin
            block_max <= beat_max;
            symbol_last <= beat_last;
            symbol_shift <= (rise > 8'd30) ? 5'd31 : rise[4:0];
            for (k = 0; k < 4; k = k + 1) begin
                symbol_hit[k] <= !difference[k][8] && difference[k][7:0] <= 8'd30;
                symbol_value[5*k +: 5] <= difference[k][4:0];
            end
        end
    end

    // increments per bin
    reg         count_valid;
    reg         count_last;
    reg  [4:0]  count_shift;
    reg  [92:0] increment;
    reg  [92:0] hits;

    always @* begin
        for (s = 0; s < 31; s = s + 1) begin
            hits[3*s +: 3] = 3'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (symbol_hit[k] && symbol_value[5*k +: 5] == s) begin
                    hits[3*s +: 3] = hits[3*s +: 3] + 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= symbol_valid;
        end
    end

    always @(posedge clk) begin
        if (symbol_valid) begin
            count_last <= symbol_last;
            count_shift <= symbol_shift;
            increment <= hits;
        end
    end

    // realign and count
    reg  [340:0] live_counts;
    reg  [340:0] shifted;
    reg  [340:0] next_counts;
    wire         counts_clock;
    wire         output_clock;

    always @* begin
        shifted = live_counts;
        if (count_shift[0]) shifted = {shifted[329:0], 11'd0};
        if (count_shift[1]) shifted = {shifted[318:0], 22'd0};
        if (count_shift[2]) shifted = {shifted[296:0], 44'd0};
        if (count_shift[3]) shifted = {shifted[252:0], 88'd0};
        if (count_shift[4]) shifted = {shifted[164:0], 176'd0};
        for (s = 0; s < 31; s = s + 1) begin
            next_counts[11*s +: 11] = shifted[11*s +: 11] + {8'd0, increment[3*s +: 3]};
        end
    end

    korora_clock_gate u_counts_gate (
        .clk         (clk),
        .enable      (count_valid || reset),
        .test_enable (scan_en),
        .gated_clk   (counts_clock)
    );

    // the gates carry the load enables
    always @(posedge counts_clock) begin
        if (reset || count_last) begin
            live_counts <= 341'd0;
        end else begin
            live_counts <= next_counts;
        end
    end

    korora_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (count_valid && count_last),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        hist_bins <= next_counts;
    end

    always @(posedge clk) begin
        if (reset) begin
            hist_valid <= 1'b0;
        end else begin
            hist_valid <= count_valid && count_last;
        end
    end

endmodule
