// Header capture and check for decode blocks
//
// The first beat of a memory block is kept, and its format and frequency sum
// are checked over the next three cycles, long before a coded block can end.
// When the final beat passes, the block's kind is fixed and its table waits
// here until the broadcast queue accepts it.

module korora_header_parse (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_decode,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire [1:0]   beat_kind,
    input  wire [303:0] beat_header,

    output reg          request,
    output reg  [1:0]   request_kind,
    output wire [7:0]   request_max,
    output wire [287:0] request_freq,
    input  wire         accept,

    output reg          malformed
);

    localparam KIND_CODED     = 2'd0;
    localparam KIND_MALFORMED = 2'd2;

    wire decode_beat = beat_valid && beat_decode;

    // header register
    reg  [303:0] header;
    wire         header_clk;

    korora_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (decode_beat && beat_first),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header <= beat_header;
    end

    // frequency sum
    reg [10:0] quad_sum [0:7];
    reg [12:0] half_sum [0:1];
    reg        format_ok;
    reg        header_ok;
    integer q;

    always @(posedge clk) begin
        for (q = 0; q < 8; q = q + 1) begin
            quad_sum[q] <= ({2'b0, header[16 + 36*q +: 9]} + {2'b0, header[25 + 36*q +: 9]})
                         + ({2'b0, header[34 + 36*q +: 9]} + {2'b0, header[43 + 36*q +: 9]});
        end
        half_sum[0] <= ({2'b0, quad_sum[0]} + {2'b0, quad_sum[1]}) + ({2'b0, quad_sum[2]} + {2'b0, quad_sum[3]});
        half_sum[1] <= ({2'b0, quad_sum[4]} + {2'b0, quad_sum[5]}) + ({2'b0, quad_sum[6]} + {2'b0, quad_sum[7]});
        format_ok   <= (header[7:0] == 8'h01);
        header_ok   <= format_ok && ({1'b0, half_sum[0]} + {1'b0, half_sum[1]} == 14'd256);
    end

    // classification
    wire       final_beat = decode_beat && beat_last;
    wire [1:0] kind = (beat_kind != KIND_CODED) ? beat_kind :
                      header_ok ? KIND_CODED : KIND_MALFORMED;

    always @(posedge clk) begin
        if (!reset_n) begin
            request      <= 1'b0;
            request_kind <= KIND_CODED;
            malformed    <= 1'b0;
        end else begin
            malformed <= final_beat && kind == KIND_MALFORMED;
            if (final_beat) begin
                request      <= 1'b1;
                request_kind <= kind;
            end else if (accept) begin
                request <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(final_beat && request && !accept));
        end
    end

    assign request_max  = header[15:8];
    assign request_freq = header[303:16];

endmodule
