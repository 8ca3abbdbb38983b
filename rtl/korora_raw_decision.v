// Raw decision from the slices' fit reports

module korora_raw_decision (
    input  wire       clk,
    input  wire       reset_n,

    input  wire [7:0] fit_valid,
    input  wire [7:0] fit,

    output reg        raw_valid,
    output reg        raw
);

    reg  [7:0] seen;
    reg        all_fit;

    wire [7:0] seen_now = seen | fit_valid;
    wire       fit_now = all_fit && ((fit | ~fit_valid) == 8'hff);
    wire       complete = &seen_now;

    always @(posedge clk) begin
        if (!reset_n) begin
            seen      <= 8'd0;
            all_fit   <= 1'b1;
            raw_valid <= 1'b0;
            raw       <= 1'b0;
        end else begin
            raw_valid <= complete;
            if (complete) begin
                seen    <= 8'd0;
                all_fit <= 1'b1;
                raw     <= !fit_now;
            end else begin
                seen    <= seen_now;
                all_fit <= fit_now;
            end
        end
    end

endmodule
