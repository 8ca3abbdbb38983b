// Output merge of the slice FIFOs
//
// Blocks leave the slices' output FIFOs in the order they were admitted, so a
// small descriptor queue tells whether the next words belong to mem_out or
// net_out. A beat is issued only when its output has a landing credit and
// every slice it needs has a word, and the words come back from the slices
// three cycles later, where a tag delayed alongside them assembles the beat.
// A coded block gets its header beat from the header queue, data beats until
// every slice has popped the word marked out_push_end (ended slices give
// zeros), and a trailer beat of one more word from every slice.

module korora_merge (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         admit,
    input  wire         admit_decode,

    input  wire [7:0]   push,
    input  wire [7:0]   push_end,
    input  wire [511:0] words,
    output wire [7:0]   pop,

    input  wire         header_valid,
    input  wire         header_decided,
    input  wire         header_raw,
    input  wire [7:0]   header_max,
    input  wire [287:0] header_freq,
    output wire         header_pop,

    input  wire         memory_credit,
    output wire         memory_issue,
    output wire         memory_write,
    output wire [511:0] memory_data,
    output wire         memory_last,
    output wire         memory_raw,

    input  wire         network_credit,
    output wire         network_issue,
    output wire         network_write,
    output wire         network_last,
    output wire [2:0]   network_rotation,

    output wire         busy
);

    localparam PHASE_START = 2'd0;
    localparam PHASE_DATA  = 2'd1;
    localparam PHASE_BEATS = 2'd2;

    // block descriptors
    reg  [7:0] descriptor;
    reg  [2:0] descriptor_write;
    reg  [2:0] descriptor_read;
    reg  [3:0] descriptor_count;

    wire block_valid  = (descriptor_count != 4'd0);
    wire block_decode = descriptor[descriptor_read];
    wire block_done;

    always @(posedge clk) begin
        if (!reset_n) begin
            descriptor_write <= 3'd0;
            descriptor_read  <= 3'd0;
            descriptor_count <= 4'd0;
        end else begin
            if (admit) begin
                descriptor_write <= descriptor_write + 3'd1;
            end
            if (block_done) begin
                descriptor_read <= descriptor_read + 3'd1;
            end
            descriptor_count <= descriptor_count + {3'd0, admit} - {3'd0, block_done};
        end
    end

    always @(posedge clk) begin
        if (admit) begin
            descriptor[descriptor_write] <= admit_decode;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(admit && !block_done && descriptor_count == 4'd8));
        end
    end

    // slice words
    reg  [4:0] available   [0:7];
    reg  [7:0] push_index  [0:7];
    reg  [7:0] pop_index   [0:7];
    reg  [7:0] end_index   [0:7];
    reg  [7:0] end_valid;
    wire [7:0] has_word;
    wire [7:0] end_next;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_slice
            assign has_word[i] = (available[i] != 5'd0) || push[i];
            assign end_next[i] = (end_valid[i] && pop_index[i] == end_index[i])
                              || (push_end[i] && pop_index[i] == push_index[i]);

            always @(posedge clk) begin
                if (!reset_n) begin
                    available[i]  <= 5'd0;
                    push_index[i] <= 8'd0;
                    pop_index[i]  <= 8'd0;
                    end_valid[i]  <= 1'b0;
                end else begin
                    available[i] <= available[i] + {4'd0, push[i]} - {4'd0, pop[i]};
                    if (push[i]) begin
                        push_index[i] <= push_index[i] + 8'd1;
                    end
                    if (pop[i]) begin
                        pop_index[i] <= pop_index[i] + 8'd1;
                    end
                    if (pop[i] && end_next[i]) begin
                        end_valid[i] <= 1'b0;
                    end else if (push[i] && push_end[i]) begin
                        end_valid[i] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (push[i] && push_end[i]) begin
                    end_index[i] <= push_index[i];
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (!(pop[i] && !has_word[i]));
                    assert (!(push[i] && !pop[i] && available[i] == 5'd16));
                end
            end
        end
    endgenerate

    // issue
    reg  [1:0] phase;
    reg  [7:0] beat;
    reg  [7:0] ended;
    reg        current_decode;
    reg        current_raw;

    wire all_words  = &has_word;
    wire data_words = &(has_word | ended);
    wire all_ended  = &ended;

    reg       issue;
    reg       issue_network;
    reg       issue_header;
    reg       issue_last;
    reg       issue_raw;
    reg [7:0] issue_mask;

    always @(*) begin
        issue         = 1'b0;
        issue_network = 1'b0;
        issue_header  = 1'b0;
        issue_last    = 1'b0;
        issue_raw     = 1'b0;
        issue_mask    = 8'hff;
        case (phase)
            PHASE_START: begin
                if (block_valid && block_decode) begin
                    issue         = network_credit && all_words;
                    issue_network = 1'b1;
                end else if (block_valid && header_valid && header_decided && header_raw) begin
                    issue     = memory_credit && all_words;
                    issue_raw = 1'b1;
                end else if (block_valid && header_valid && header_decided) begin
                    issue        = memory_credit;
                    issue_header = 1'b1;
                    issue_mask   = 8'h00;
                end
            end
            PHASE_DATA: begin
                if (all_ended) begin
                    issue      = memory_credit && all_words;
                    issue_last = 1'b1;
                end else begin
                    issue      = memory_credit && data_words;
                    issue_mask = ~ended;
                end
            end
            default: begin
                issue         = (current_decode ? network_credit : memory_credit) && all_words;
                issue_network = current_decode;
                issue_raw     = current_raw;
                issue_last    = (beat == 8'd255);
            end
        endcase
    end

    assign pop           = issue ? issue_mask : 8'h00;
    assign memory_issue  = issue && !issue_network;
    assign network_issue = issue && issue_network;
    assign header_pop    = issue && phase == PHASE_START && !block_decode;
    assign block_done    = issue && issue_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            phase          <= PHASE_START;
            beat           <= 8'd0;
            ended          <= 8'd0;
            current_decode <= 1'b0;
            current_raw    <= 1'b0;
        end else if (issue) begin
            case (phase)
                PHASE_START: begin
                    current_decode <= block_decode;
                    current_raw    <= issue_raw;
                    beat           <= 8'd1;
                    phase          <= issue_header ? PHASE_DATA : PHASE_BEATS;
                end
                PHASE_DATA: begin
                    if (issue_last) begin
                        ended <= 8'd0;
                        phase <= PHASE_START;
                    end else begin
                        ended <= ended | (issue_mask & end_next);
                    end
                end
                default: begin
                    beat <= beat + 8'd1;
                    if (issue_last) begin
                        phase <= PHASE_START;
                    end
                end
            endcase
        end
    end

    // header beat
    reg  [295:0] header_hold;
    wire         header_clk;

    korora_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (issue && issue_header),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header_hold <= {header_max, header_freq};
    end

    // tags alongside the slice round trip
    localparam TAG_WIDTH = 1 + 1 + 1 + 1 + 1 + 3 + 8;

    reg [TAG_WIDTH-1:0] tag [0:2];
    wire [2:0] rotation = (phase == PHASE_START) ? 3'd0 : beat[2:0];

    always @(posedge clk) begin
        if (!reset_n) begin
            tag[0] <= {TAG_WIDTH{1'b0}};
            tag[1] <= {TAG_WIDTH{1'b0}};
            tag[2] <= {TAG_WIDTH{1'b0}};
        end else begin
            tag[0] <= {issue, issue_network, issue_header, issue_last, issue_raw, rotation, issue_mask};
            tag[1] <= tag[0];
            tag[2] <= tag[1];
        end
    end

    wire       arrive_valid   = tag[2][15];
    wire       arrive_network = tag[2][14];
    wire       arrive_header  = tag[2][13];
    wire [7:0] arrive_mask    = tag[2][7:0];

    // memory beat assembly
    reg [511:0] masked;
    integer f;

    always @(*) begin
        for (f = 0; f < 8; f = f + 1) begin
            masked[64*f +: 64] = arrive_mask[f] ? words[64*f +: 64] : 64'd0;
        end
    end

    assign memory_write = arrive_valid && !arrive_network;
    assign memory_data  = arrive_header ? {208'd0, header_hold[287:0], header_hold[295:288], 8'h01} : masked;
    assign memory_last  = tag[2][12];
    assign memory_raw   = tag[2][11];

    assign network_write    = arrive_valid && arrive_network;
    assign network_last     = tag[2][12];
    assign network_rotation = tag[2][10:8];

    assign busy = block_valid || tag[0][15] || tag[1][15] || tag[2][15];

endmodule
