// Local retry sends a RETRY.Req for rx_eseq when the receiver enters retry-wait, sends
// it again after 256 cycles without a RETRY.Ack, and takes the link down 256 cycles
// after the fourth send. Remote retry checks a RETRY.Req against the unacknowledged
// window, stops the packer and waits until every decided flit has been written. Then it
// asks for a RETRY.Ack and starts the replay from the requested number.
module retry_ctrl (
    input  wire       clk,
    input  wire       rst_n,

    // receive group
    input  wire       rx_enter_wait,
    input  wire [7:0] rx_eseq,
    input  wire       rx_retry_ack,
    input  wire       rx_retry_req,
    input  wire [7:0] rx_retry_req_seq,

    // replay buffer
    input  wire [7:0] write_pointer,
    input  wire [7:0] ack_pointer,
    input  wire [8:0] replay_used,
    input  wire       replay_idle,
    output wire       replay_start,
    output wire [7:0] replay_start_seq,
    output wire       replay_flush,

    // pipeline
    input  wire       packer_busy,
    input  wire       asm_valid,
    input  wire       pipe_busy,
    output reg        packer_stop,

    // RETRY flits
    output reg        send_retry_req,
    output reg  [7:0] retry_req_seq,
    output reg        send_retry_ack,
    output reg  [7:0] retry_ack_seq,
    output reg        retry_ack_empty,
    input  wire       retry_req_sent,
    input  wire       retry_ack_sent,

    // status and events
    output reg        link_down,
    output wire       replaying,
    output reg        ev_retry_sent,
    output reg        ev_replay,
    output reg        ev_protocol_tx
);

    localparam [1:0] REMOTE_IDLE = 2'd0;
    localparam [1:0] REMOTE_DRAIN = 2'd1;
    localparam [1:0] REMOTE_REPLAY = 2'd2;

    // request check
    reg        request_valid;
    reg [7:0]  request_seq;
    reg [7:0]  replay_seq;
    reg [1:0]  remote_state;
    wire [7:0] request_offset = request_seq - ack_pointer;
    wire       request_in_window = {1'b0, request_offset} <= replay_used;
    wire       honour = request_valid && request_in_window;
    wire       drained = !packer_busy && !asm_valid && !pipe_busy;
    wire       replay_empty = replay_seq == write_pointer;

    assign replay_flush = honour;
    assign replay_start = remote_state == REMOTE_DRAIN && drained && !honour;
    assign replay_start_seq = replay_seq;
    assign replaying = remote_state != REMOTE_IDLE;

    // remote state
    reg [1:0] remote_next;

    always @(*) begin
        remote_next = remote_state;
        if (link_down)
            remote_next = REMOTE_IDLE;
        else if (honour)
            remote_next = REMOTE_DRAIN;
        else if (replay_start)
            remote_next = REMOTE_REPLAY;
        else if (remote_state == REMOTE_REPLAY && !send_retry_ack && replay_idle)
            remote_next = REMOTE_IDLE;
    end

    // local state
    reg       retry_waiting;
    reg [2:0] retry_sends;
    reg [7:0] retry_timer;
    reg       request_next;
    reg       waiting_next;
    reg [2:0] sends_next;
    reg [7:0] timer_next;
    reg       link_down_next;
    wire      timeout = retry_waiting && retry_timer == 8'd255;

    always @(*) begin
        request_next = send_retry_req;
        waiting_next = retry_waiting;
        sends_next = retry_sends;
        timer_next = retry_waiting ? retry_timer + 8'd1 : retry_timer;
        link_down_next = link_down;
        if (link_down) begin
            request_next = 1'b0;
            waiting_next = 1'b0;
        end else if (rx_retry_ack) begin
            request_next = 1'b0;
            waiting_next = 1'b0;
        end else if (rx_enter_wait) begin
            request_next = 1'b1;
            waiting_next = 1'b0;
            sends_next = 3'd0;
        end else if (retry_req_sent) begin
            request_next = 1'b0;
            waiting_next = 1'b1;
            sends_next = retry_sends + 3'd1;
            timer_next = 8'd0;
        end else if (timeout) begin
            waiting_next = 1'b0;
            request_next = retry_sends != 3'd4;
            link_down_next = retry_sends == 3'd4;
        end
    end

    // control registers
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            remote_state <= REMOTE_IDLE;
            send_retry_ack <= 1'b0;
            send_retry_req <= 1'b0;
            retry_waiting <= 1'b0;
            retry_sends <= 3'd0;
            retry_timer <= 8'd0;
            link_down <= 1'b0;
            packer_stop <= 1'b0;
        end else begin
            request_valid <= rx_retry_req && !link_down;
            remote_state <= remote_next;

            if (link_down || honour)
                send_retry_ack <= 1'b0;
            else if (replay_start)
                send_retry_ack <= 1'b1;
            else if (retry_ack_sent)
                send_retry_ack <= 1'b0;

            send_retry_req <= request_next;
            retry_waiting <= waiting_next;
            retry_sends <= sends_next;
            retry_timer <= timer_next;
            link_down <= link_down_next;

            // The packer stops on any RETRY.Req at once and resumes a cycle later if
            // the request falls outside the window.
            packer_stop <= link_down_next || rx_retry_req || remote_next != REMOTE_IDLE;
        end
    end

    // sequence numbers
    always @(posedge clk) begin
        request_seq <= rx_retry_req_seq;
        if (honour)
            replay_seq <= request_seq;
        if (replay_start) begin
            retry_ack_seq <= replay_seq;
            retry_ack_empty <= replay_empty;
        end
        if (rx_enter_wait)
            retry_req_seq <= rx_eseq;
    end

    // events
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_retry_sent <= 1'b0;
            ev_replay <= 1'b0;
            ev_protocol_tx <= 1'b0;
        end else begin
            ev_retry_sent <= retry_req_sent;
            ev_replay <= replay_start && !replay_empty;
            ev_protocol_tx <= request_valid && !request_in_window;
        end
    end

endmodule
