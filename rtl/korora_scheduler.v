// Slot scheduler
//
// A slot starts when the previous one is at least 256 cycles old, the block
// in ARRIVE has left the input port and every slice reports slot_ready. The
// new slot admits one waiting block, alternating between the inputs when
// both wait, and empty slots keep coming while a block is still in BUILD or
// CODE.

module korora_scheduler (
    input  wire       clk,
    input  wire       reset_n,

    input  wire       enable,
    input  wire       network_waiting,
    input  wire       memory_waiting,
    input  wire       network_settling,
    input  wire       memory_settling,
    input  wire       arrived,
    input  wire [7:0] slot_ready,

    output wire       network_open,
    output wire       memory_open,

    output reg        slot_start,
    output reg        slot_arrive,
    output reg        slot_decode,
    output wire       busy
);

    reg  [8:0] age;
    reg        arriving;
    reg  [2:0] history;
    reg        prefer_memory;

    wire take_network = enable && network_waiting && (!memory_waiting || !prefer_memory);
    wire take_memory  = enable && memory_waiting && (!network_waiting || prefer_memory);
    wire take         = take_network || take_memory;

    // slot_ready falls only after the slot start has reached the slices
    wire slices_ready = (&slot_ready) && (age >= 9'd8);

    // An empty slot waits while an input is still finding out whether its
    // next block is there, which takes one cycle after a block's final beat.
    wire settling = network_settling || memory_settling;
    wire start    = (age == 9'd256) && slices_ready && (!arriving || arrived)
                 && (take || (history != 3'd0 && !settling));

    assign network_open = start && take_network;
    assign memory_open  = start && take_memory;

    // The final beat of the previous block can leave the port in the cycle
    // of the start, so the slot start takes one cycle more than a beat to
    // reach the spine and still arrives after that beat.
    reg start_q;
    reg arrive_q;
    reg decode_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            age           <= 9'd256;
            arriving      <= 1'b0;
            history       <= 3'd0;
            prefer_memory <= 1'b0;
            start_q       <= 1'b0;
            arrive_q      <= 1'b0;
            decode_q      <= 1'b0;
            slot_start    <= 1'b0;
            slot_arrive   <= 1'b0;
            slot_decode   <= 1'b0;
        end else begin
            start_q     <= start;
            arrive_q    <= start && take;
            decode_q    <= start && take_memory;
            slot_start  <= start_q;
            slot_arrive <= arrive_q;
            slot_decode <= decode_q;

            if (start) begin
                age <= 9'd1;
            end else if (age != 9'd256) begin
                age <= age + 9'd1;
            end

            if (start) begin
                history <= {history[1:0], take};
            end

            if (start && take) begin
                arriving      <= 1'b1;
                prefer_memory <= take_network;
            end else if (arrived) begin
                arriving <= 1'b0;
            end
        end
    end

    assign busy = arriving || history != 3'd0;

endmodule
