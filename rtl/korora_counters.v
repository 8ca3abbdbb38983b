// Block counters and the clk side of the register handshake
//
// A request from the register file is seen through a synchronizer, the
// selected register is captured on its rising edge, and the acknowledge
// follows one cycle later so that the captured value is stable before the
// register file sees it. A CLEAR request clears the counters at the same edge.

module korora_counters (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        control_enable,
    output wire        enable,

    input  wire        busy,
    input  wire        encoded,
    input  wire        encoded_raw,
    input  wire        decoded,
    input  wire        malformed,

    input  wire        request,
    input  wire [2:0]  request_index,
    input  wire        request_write,
    output reg         acknowledge,
    output reg  [31:0] read_data
);

    localparam INDEX_STATUS  = 3'd2;
    localparam INDEX_ENCODED = 3'd3;
    localparam INDEX_RAW     = 3'd4;
    localparam INDEX_DECODED = 3'd5;
    localparam INDEX_ERRORS  = 3'd6;
    localparam INDEX_CLEAR   = 3'd7;

    // enable and request synchronizers
    wire request_synced;

    korora_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .data_in  ({control_enable, request}),
        .data_out ({enable, request_synced})
    );

    reg  request_seen;
    wire request_rise = request_synced && !request_seen;
    wire clear = request_rise && request_write && request_index == INDEX_CLEAR;

    // counters
    reg [31:0] encoded_count;
    reg [31:0] raw_count;
    reg [31:0] decoded_count;
    reg [31:0] error_count;
    reg        malformed_seen;

    always @(posedge clk) begin
        if (!reset_n || clear) begin
            encoded_count  <= 32'd0;
            raw_count      <= 32'd0;
            decoded_count  <= 32'd0;
            error_count    <= 32'd0;
            malformed_seen <= 1'b0;
        end else begin
            if (encoded) begin
                encoded_count <= encoded_count + 32'd1;
            end
            if (encoded_raw) begin
                raw_count <= raw_count + 32'd1;
            end
            if (decoded) begin
                decoded_count <= decoded_count + 32'd1;
            end
            if (malformed) begin
                error_count    <= error_count + 32'd1;
                malformed_seen <= 1'b1;
            end
        end
    end

    // handshake
    always @(posedge clk) begin
        if (!reset_n) begin
            request_seen <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_seen <= request_synced;
            acknowledge  <= request_seen;
        end
    end

    // The register file's request can stay high into a core reset, which holds request_seen
    // low, so the capture is kept out of reset to hold the value that was acknowledged.
    always @(posedge clk) begin
        if (request_rise && reset_n) begin
            case (request_index)
                INDEX_STATUS:  read_data <= {29'd0, malformed_seen, enable, busy};
                INDEX_ENCODED: read_data <= encoded_count;
                INDEX_RAW:     read_data <= raw_count;
                INDEX_DECODED: read_data <= decoded_count;
                INDEX_ERRORS:  read_data <= error_count;
                default:       read_data <= 32'd0;
            endcase
        end
    end

endmodule
