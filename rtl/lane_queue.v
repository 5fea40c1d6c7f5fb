// Close queue of eight sectors and update queue of twelve. A closed sector enters the close queue,
// waits at its head until its map entry is known, and then moves to the update queue, or is dropped
// there if its member code is 10 or above. A map reply fills every waiting entry of its context.
// A close that finds eight entries held is dropped and counted as an overflow.
module lane_queue (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         discarding,
    input  wire         close_request,
    input  wire [127:0] close_signature,
    input  wire [6:0]   close_sector,
    input  wire [18:0]  close_period,
    input  wire [3:0]   close_context,
    input  wire [11:0]  close_entry,
    input  wire         close_waiting,
    input  wire         response_valid,
    input  wire [3:0]   response_context,
    input  wire [11:0]  response_entry,
    output reg  [3:0]   close_count,
    output reg          drop_overflow,
    output wire         update_available,
    input  wire         update_pop,
    output wire [127:0] update_signature,
    output wire [6:0]   update_sector,
    output wire [18:0]  update_period,
    output wire [11:0]  update_entry,
    output wire         active
);

integer i;

// Close queue pointers are one-hot rings
reg [7:0] close_head;
reg [7:0] close_tail;
reg [7:0] close_write;
reg close_push;

// Update queue
reg [11:0] update_head;
reg [11:0] update_tail;
reg [11:0] update_write;
reg [3:0] update_count;
reg [7:0] move_source;
reg move_valid;

// Close queue entries
wire [7:0] waiting;
wire [95:0] entries;
wire [1231:0] payloads;

genvar e;

generate
    for (e = 0; e < 8; e = e + 1) begin : gen_close
        wire clk_payload;
        clock_gate u_gate_payload (
            .clk(clk),
            .enable(close_write[e]),
            .test_enable(scan_en),
            .gclk(clk_payload)
        );

        reg [127:0] signature;
        reg [6:0] sector;
        reg [18:0] period;
        reg [3:0] drive_context;

        always @(posedge clk_payload) begin
            signature <= close_signature;
            sector <= close_sector;
            period <= close_period;
            drive_context <= close_context;
        end

        reg waiting_state;
        reg [11:0] entry_state;
        wire answered = waiting_state & response_valid & (response_context == drive_context);

        always @(posedge clk) begin
            if (rst)
                waiting_state <= 1'b0;
            else if (close_write[e])
                waiting_state <= close_waiting;
            else if (answered)
                waiting_state <= 1'b0;
        end

        always @(posedge clk) begin
            if (close_write[e])
                entry_state <= close_entry;
            else if (answered)
                entry_state <= response_entry;
        end

        assign waiting[e] = waiting_state;
        assign entries[12*e +: 12] = entry_state;
        assign payloads[154*e +: 154] = {signature, sector, period};
    end
endgenerate

// Close queue head
reg head_waiting;
reg [3:0] head_member;

always @* begin
    head_waiting = 1'b0;
    head_member = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
        head_waiting = head_waiting | (close_head[i] & waiting[i]);
        head_member = head_member | ({4{close_head[i]}} & entries[12*i +: 4]);
    end
end

// The room check counts an entry still on its way in, and takes no credit for one leaving
wire head_ready = (close_count != 4'd0) & ~head_waiting;
wire spare = head_member > 4'd9;
wire update_room = ({1'b0, update_count} + {4'b0000, move_valid}) < 5'd12;
wire move = head_ready & ~spare & update_room;
wire pop = head_ready & (spare | update_room);

wire [3:0] count_next = close_count + {3'b000, close_push} - {3'b000, pop};
wire full_next = count_next == 4'd8;
wire [7:0] tail_next = close_push ? {close_tail[6:0], close_tail[7]} : close_tail;
wire enters = close_request & ~full_next;

always @(posedge clk) begin
    if (rst | discarding) begin
        close_count <= 4'd0;
        close_head <= 8'd1;
        close_tail <= 8'd1;
        close_write <= 8'd0;
        close_push <= 1'b0;
        drop_overflow <= 1'b0;
        move_valid <= 1'b0;
        update_write <= 12'd0;
        update_tail <= 12'd1;
        update_head <= 12'd1;
        update_count <= 4'd0;
    end else begin
        close_count <= count_next;
        if (pop)
            close_head <= {close_head[6:0], close_head[7]};
        close_tail <= tail_next;
        close_write <= tail_next & {8{enters}};
        close_push <= enters;
        drop_overflow <= close_request & full_next;
        move_valid <= move;
        update_write <= update_tail & {12{move}};
        if (move)
            update_tail <= {update_tail[10:0], update_tail[11]};
        if (update_pop)
            update_head <= {update_head[10:0], update_head[11]};
        update_count <= update_count + {3'b000, move_valid} - {3'b000, update_pop};
    end
end

// A moving entry is read in the cycle after its move, before any new close can reuse its place
always @(posedge clk) begin
    move_source <= close_head;
end

reg [165:0] moving;

always @* begin
    moving = 166'd0;
    for (i = 0; i < 8; i = i + 1) begin
        moving = moving | ({166{move_source[i]}} & {payloads[154*i +: 154], entries[12*i +: 12]});
    end
end

// Update queue entries
wire [1991:0] updates;

generate
    for (e = 0; e < 12; e = e + 1) begin : gen_update
        wire clk_update;
        clock_gate u_gate_update (
            .clk(clk),
            .enable(update_write[e]),
            .test_enable(scan_en),
            .gclk(clk_update)
        );

        reg [165:0] update;

        always @(posedge clk_update) begin
            update <= moving;
        end

        assign updates[166*e +: 166] = update;
    end
endgenerate

reg [165:0] head_update;

always @* begin
    head_update = 166'd0;
    for (i = 0; i < 12; i = i + 1) begin
        head_update = head_update | ({166{update_head[i]}} & updates[166*i +: 166]);
    end
end

assign update_available = update_count != 4'd0;
assign update_signature = head_update[165:38];
assign update_sector = head_update[37:31];
assign update_period = head_update[30:12];
assign update_entry = head_update[11:0];

assign active = close_push | (close_count != 4'd0) | move_valid | update_available;

endmodule
