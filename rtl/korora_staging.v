// Staging SRAMs, arrival writes and per-SRAM stream metadata

module korora_staging (
    input  wire        clk,
    input  wire        reset,
    input  wire        arrive_start,
    input  wire [1:0]  arrive_sram,
    input  wire        arrive_decode,
    input  wire        beat_valid,
    input  wire        beat_last,
    input  wire [63:0] beat_data,
    output wire        beat_accept,
    output wire        beat_final,
    output wire        beat_decode,
    input  wire        build_read,
    input  wire [1:0]  build_sram,
    input  wire [7:0]  build_address,
    output wire [63:0] build_data,
    input  wire        code_read,
    input  wire [1:0]  code_sram,
    input  wire [7:0]  code_address,
    output wire [63:0] code_data,
    input  wire [1:0]  meta_sram,
    output wire [7:0]  last_address,
    output wire        nonzero_found,
    output wire [7:0]  nonzero_address,
    output wire [5:0]  nonzero_msb
);

    // arrival
    reg       active;
    reg [1:0] active_sram;
    reg       active_decode;
    reg [7:0] beat_address;

    reg        write_valid;
    reg        write_last;
    reg        write_decode;
    reg [1:0]  write_sram;
    reg [7:0]  write_address;
    reg [63:0] write_data;

    // a beat may come with the slot start, and a block that never marks its
    // last beat still ends at beat 256
    wire       accepting = arrive_start || active;
    wire [1:0] current_sram = arrive_start ? arrive_sram : active_sram;
    wire       current_decode = arrive_start ? arrive_decode : active_decode;
    wire [7:0] current_address = arrive_start ? 8'd0 : beat_address;

    assign beat_accept = accepting && beat_valid;
    assign beat_final = beat_last || current_address == 8'd255;
    assign beat_decode = current_decode;

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            write_valid <= beat_accept;
            if (beat_accept) begin
                active <= !beat_final;
                beat_address <= current_address + 8'd1;
            end else if (arrive_start) begin
                active <= 1'b1;
                beat_address <= 8'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (arrive_start) begin
            active_sram <= arrive_sram;
            active_decode <= arrive_decode;
        end
        write_last <= beat_final;
        write_decode <= current_decode;
        write_sram <= current_sram;
        write_address <= current_address;
        write_data <= beat_data;
    end

    // highest set bit of the word
    reg [5:0]  msb;
    reg [31:0] half;
    reg [15:0] quarter;
    reg [7:0]  eighth;
    reg [3:0]  nibble;
    reg [1:0]  pair;

    always @* begin
        msb[5] = |write_data[63:32];
        half = msb[5] ? write_data[63:32] : write_data[31:0];
        msb[4] = |half[31:16];
        quarter = msb[4] ? half[31:16] : half[15:0];
        msb[3] = |quarter[15:8];
        eighth = msb[3] ? quarter[15:8] : quarter[7:0];
        msb[2] = |eighth[7:4];
        nibble = msb[2] ? eighth[7:4] : eighth[3:0];
        msb[1] = |nibble[3:2];
        pair = msb[1] ? nibble[3:2] : nibble[1:0];
        msb[0] = pair[1];
    end

    // metadata of decode blocks
    reg [7:0] last_table [0:2];
    reg       found_table [0:2];
    reg [7:0] nonzero_table [0:2];
    reg [5:0] msb_table [0:2];
    integer   i;

    always @(posedge clk) begin
        for (i = 0; i < 3; i = i + 1) begin
            if (reset || (arrive_start && arrive_sram == i)) begin
                found_table[i] <= 1'b0;
            end else if (write_valid && write_decode && write_sram == i && !write_last
                         && write_address != 8'd0 && write_data != 64'd0) begin
                found_table[i] <= 1'b1;
            end
            if (write_valid && write_sram == i) begin
                if (write_last) begin
                    last_table[i] <= write_address;
                end else if (write_address != 8'd0 && write_data != 64'd0) begin
                    nonzero_table[i] <= write_address;
                    msb_table[i] <= msb;
                end
            end
        end
    end

    assign last_address = last_table[meta_sram];
    assign nonzero_found = found_table[meta_sram];
    assign nonzero_address = nonzero_table[meta_sram];
    assign nonzero_msb = msb_table[meta_sram];

    // SRAM ports
    reg  [1:0]   build_sram_read;
    reg  [1:0]   code_sram_read;
    wire [191:0] read_data;

    always @(posedge clk) begin
        build_sram_read <= build_sram;
        code_sram_read <= code_sram;
    end

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : bank
            wire       sram_write = write_valid && write_sram == b;
            wire       build_hit = build_read && build_sram == b;
            wire       code_hit = code_read && code_sram == b;
            wire [7:0] sram_address = sram_write ? write_address : (build_hit ? build_address : code_address);

            korora_sram_256x64 u_sram (
                .clk        (clk),
                .read       (build_hit || code_hit),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (write_data),
                .read_data  (read_data[64*b +: 64])
            );
        end
    endgenerate

    assign build_data = read_data[64*build_sram_read +: 64];
    assign code_data = read_data[64*code_sram_read +: 64];

endmodule
