// Frequency normalization of the merged counts
//
// Every symbol seen gets max(1, floor(c / 32)), and the symbol with the
// largest count (the lowest on a tie) takes up the difference to 256. The
// largest of symbols 0 to 30 and their frequency sum are reduced over three
// stages while the escape count is still being formed, and the last step
// compares it with the escape count and patches the winner.

module korora_normalize (
    input  wire         clk,

    input  wire [433:0] counts,
    input  wire         escape_valid,
    input  wire [13:0]  escape,
    input  wire [7:0]   block_max,

    output wire         table_valid,
    output wire [7:0]   table_max,
    output reg  [287:0] table_freq
);

    // candidate fields: index, count, frequency
    function [27:0] larger;
        input [27:0] a;
        input [27:0] b;
        begin
            larger = (a[22:9] >= b[22:9]) ? a : b;
        end
    endfunction

    function [8:0] frequency;
        input [13:0] count;
        begin
            if (count == 14'd0) begin
                frequency = 9'd0;
            end else if (count < 14'd32) begin
                frequency = 9'd1;
            end else begin
                frequency = count[13:5];
            end
        end
    endfunction

    reg [27:0] candidate [0:30];
    integer s;

    always @(*) begin
        for (s = 0; s < 31; s = s + 1) begin
            candidate[s] = {s[4:0], counts[14*s +: 14], frequency(counts[14*s +: 14])};
        end
    end

    // groups of four
    reg [27:0] group_best [0:7];
    reg [10:0] group_sum  [0:7];
    integer g;

    always @(posedge clk) begin
        for (g = 0; g < 7; g = g + 1) begin
            group_best[g] <= larger(larger(candidate[4*g], candidate[4*g+1]),
                                    larger(candidate[4*g+2], candidate[4*g+3]));
            group_sum[g]  <= ({2'b0, candidate[4*g][8:0]} + {2'b0, candidate[4*g+1][8:0]})
                           + ({2'b0, candidate[4*g+2][8:0]} + {2'b0, candidate[4*g+3][8:0]});
        end
        group_best[7] <= larger(larger(candidate[28], candidate[29]), candidate[30]);
        group_sum[7]  <= ({2'b0, candidate[28][8:0]} + {2'b0, candidate[29][8:0]})
                       + {2'b0, candidate[30][8:0]};
    end

    // two halves
    reg [27:0] half_best [0:1];
    reg [12:0] half_sum  [0:1];
    integer h;

    always @(posedge clk) begin
        for (h = 0; h < 2; h = h + 1) begin
            half_best[h] <= larger(larger(group_best[4*h], group_best[4*h+1]),
                                   larger(group_best[4*h+2], group_best[4*h+3]));
            half_sum[h]  <= ({2'b0, group_sum[4*h]} + {2'b0, group_sum[4*h+1]})
                          + ({2'b0, group_sum[4*h+2]} + {2'b0, group_sum[4*h+3]});
        end
    end

    // symbols 0 to 30
    reg [27:0] best;
    reg [8:0]  sum;

    always @(posedge clk) begin
        best <= larger(half_best[0], half_best[1]);
        sum  <= half_sum[0][8:0] + half_sum[1][8:0];
    end

    // escape and patch
    // The sum can exceed 256 before the patch, so the difference is taken
    // modulo 512 and the patched frequency is still exact.
    wire [8:0] escape_frequency = frequency(escape);
    wire       escape_largest = escape > best[22:9];
    wire [8:0] rest = 9'd256 - sum;
    wire [8:0] patched = escape_largest ? rest : best[8:0] + rest - escape_frequency;
    wire [4:0] largest = escape_largest ? 5'd31 : best[27:23];

    always @(*) begin
        for (s = 0; s < 31; s = s + 1) begin
            table_freq[9*s +: 9] = (largest == s[4:0]) ? patched : frequency(counts[14*s +: 14]);
        end
        table_freq[287:279] = escape_largest ? patched : escape_frequency;
    end

    assign table_valid = escape_valid;
    assign table_max   = block_max;

endmodule
