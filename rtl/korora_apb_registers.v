// APB register file on pclk
//
// ID and CONTROL are answered in the access cycle. The registers kept on clk
// are fetched with a four-phase handshake, raising request only once the
// previous acknowledge has fallen, and the access completes when acknowledge
// is seen. A core in reset, as seen through a synchronizer, ends such an
// access at once with pslverr set, also when it cuts a handshake short.

module korora_apb_registers (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        test_mode,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         control_enable,

    input  wire        core_reset_n,
    output reg         request,
    output reg  [2:0]  request_index,
    output reg         request_write,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    localparam STATE_IDLE     = 2'd0;
    localparam STATE_DRAIN    = 2'd1;
    localparam STATE_WAIT     = 2'd2;
    localparam STATE_COMPLETE = 2'd3;

    localparam ID = 32'h4B584331;

    // resets and synchronizers
    wire reset_n;

    korora_reset_sync u_reset_sync (
        .clk         (pclk),
        .test_mode   (test_mode),
        .pin_reset_n (presetn),
        .reset_n     (reset_n)
    );

    wire acknowledge_synced;
    wire core_running;

    korora_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk      (pclk),
        .data_in  ({core_reset_n, acknowledge}),
        .data_out ({core_running, acknowledge_synced})
    );

    // address decode
    // An access whose setup cycle fell in the register file's reset is taken
    // up in its access phase, so psel alone starts it.
    wire       setup      = apb_psel && !apb_pready;
    wire       mapped     = (apb_paddr[11:5] == 7'd0);
    wire [2:0] index      = apb_paddr[4:2];
    wire       core_read  = !apb_pwrite && index >= 3'd2 && index <= 3'd6;
    wire       core_clear = apb_pwrite && index == 3'd7 && apb_pwdata[0];
    wire       remote     = mapped && (core_read || core_clear);

    reg [1:0] state;

    always @(posedge pclk) begin
        if (!reset_n) begin
            state          <= STATE_IDLE;
            control_enable <= 1'b0;
            request        <= 1'b0;
            request_index  <= 3'd0;
            request_write  <= 1'b0;
            apb_pready     <= 1'b0;
            apb_pslverr    <= 1'b0;
            apb_prdata     <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                    if (setup && remote && core_running) begin
                        request_index <= index;
                        request_write <= apb_pwrite;
                        request       <= !acknowledge_synced;
                        state         <= acknowledge_synced ? STATE_DRAIN : STATE_WAIT;
                    end else if (setup) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= !mapped || remote;
                        apb_prdata  <= 32'd0;
                        if (mapped && !apb_pwrite && index == 3'd0) begin
                            apb_prdata <= ID;
                        end
                        if (mapped && !apb_pwrite && index == 3'd1) begin
                            apb_prdata <= {31'd0, control_enable};
                        end
                        if (mapped && apb_pwrite && index == 3'd1) begin
                            control_enable <= apb_pwdata[0];
                        end
                        state <= STATE_COMPLETE;
                    end
                end
                STATE_DRAIN: begin
                    if (!core_running) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                        state       <= STATE_COMPLETE;
                    end else if (!acknowledge_synced) begin
                        request <= 1'b1;
                        state   <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (!core_running) begin
                        request     <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                        state       <= STATE_COMPLETE;
                    end else if (acknowledge_synced) begin
                        request     <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata  <= request_write ? 32'd0 : read_data;
                        state       <= STATE_COMPLETE;
                    end
                end
                default: begin
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                    state       <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
