// Reset synchronizer, bypassed in the scan modes

module korora_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire pin_reset_n,
    output wire reset_n
);

    wire synced_reset_n;

    korora_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clk),
        .data_in  (pin_reset_n),
        .data_out (synced_reset_n)
    );

    assign reset_n = test_mode ? pin_reset_n : synced_reset_n;

endmodule
