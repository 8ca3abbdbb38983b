// Gather of decoded words into net_out beats

module korora_gather (
    input  wire [511:0] words,
    input  wire [2:0]   rotation,
    output wire [511:0] beat_data
);

    // field f of beat b takes slice (f - b) mod 8, in steps of 1, 2 and 4 fields
    wire [511:0] rotate1 = rotation[0] ? {words[447:0], words[511:448]} : words;
    wire [511:0] rotate2 = rotation[1] ? {rotate1[383:0], rotate1[511:384]} : rotate1;

    assign beat_data = rotation[2] ? {rotate2[255:0], rotate2[511:256]} : rotate2;

endmodule
