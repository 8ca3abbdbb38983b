// Histogram merge across the slices
//
// The counts of each slice wait in its spine register until all eight have
// reported. Two adder levels a stage then give the 31 column sums after two
// stages, and the escape count (8192 less their total) three stages later.

module korora_histogram_merge (
    input  wire          clk,
    input  wire          reset_n,

    input  wire [7:0]    hist_valid,
    input  wire [2727:0] hist_bins,

    output reg  [433:0]  counts,
    output reg           escape_valid,
    output reg  [13:0]   escape
);

    // wait for every slice
    reg  [7:0] seen;
    wire [7:0] seen_now = seen | hist_valid;
    wire       complete = &seen_now;

    always @(posedge clk) begin
        if (!reset_n) begin
            seen <= 8'd0;
        end else begin
            seen <= complete ? 8'd0 : seen_now;
        end
    end

    // column sums, first stage
    reg [12:0] half_low  [0:30];
    reg [12:0] half_high [0:30];
    integer s;

    always @(posedge clk) begin
        for (s = 0; s < 31; s = s + 1) begin
            half_low[s]  <= ({2'b0, hist_bins[0*341 + 11*s +: 11]} + {2'b0, hist_bins[1*341 + 11*s +: 11]})
                          + ({2'b0, hist_bins[2*341 + 11*s +: 11]} + {2'b0, hist_bins[3*341 + 11*s +: 11]});
            half_high[s] <= ({2'b0, hist_bins[4*341 + 11*s +: 11]} + {2'b0, hist_bins[5*341 + 11*s +: 11]})
                          + ({2'b0, hist_bins[6*341 + 11*s +: 11]} + {2'b0, hist_bins[7*341 + 11*s +: 11]});
        end
    end

    // column sums, second stage
    reg [13:0] pair_total [0:15];

    always @(posedge clk) begin
        for (s = 0; s < 31; s = s + 1) begin
            counts[14*s +: 14] <= {1'b0, half_low[s]} + {1'b0, half_high[s]};
        end
        for (s = 0; s < 15; s = s + 1) begin
            pair_total[s] <= ({1'b0, half_low[2*s]} + {1'b0, half_high[2*s]})
                           + ({1'b0, half_low[2*s+1]} + {1'b0, half_high[2*s+1]});
        end
        pair_total[15] <= {1'b0, half_low[30]} + {1'b0, half_high[30]};
    end

    // total and escape
    reg [13:0] quad_total [0:3];
    reg [13:0] total;
    integer q;

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            quad_total[q] <= (pair_total[4*q] + pair_total[4*q+1])
                           + (pair_total[4*q+2] + pair_total[4*q+3]);
        end
        total  <= (quad_total[0] + quad_total[1]) + (quad_total[2] + quad_total[3]);
        escape <= 14'd8192 - total;
    end

    reg [3:0] valid_pipe;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_pipe   <= 4'd0;
            escape_valid <= 1'b0;
        end else begin
            valid_pipe   <= {valid_pipe[2:0], complete};
            escape_valid <= valid_pipe[3];
        end
    end

endmodule
