// Staging SRAM wrapper

module korora_sram_256x64 (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // one port, so a read and a write must never be asked for together
    always @(posedge clk) begin
        assert (!(read && write));
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
