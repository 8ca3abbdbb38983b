// Gather of decoded words into net_out beats

module korora_gather (
    input  wire [511:0] words,
    input  wire [2:0]   rotation,
    output reg  [511:0] beat_data
);

    integer f;
    reg [2:0] source;

    // field f of beat b takes slice (f - b) mod 8
    always @(*) begin
        for (f = 0; f < 8; f = f + 1) begin
            source = f[2:0] - rotation;
            beat_data[64*f +: 64] = words[64*source +: 64];
        end
    end

endmodule
