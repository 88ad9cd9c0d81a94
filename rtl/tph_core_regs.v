// Core-clock registers and the core side of the APB handshake. A request is
// taken only on a rising edge seen after its synchronizer, and it is answered
// with an acknowledge level and read data that stay stable until the request
// falls. Table accesses are passed to the steering table as a slot request.

module tph_core_regs (
    input  wire        clk,
    input  wire        reset,

    // Handshake from the APB domain
    input  wire        request,
    input  wire [10:0] request_address,
    input  wire        request_write,
    input  wire [31:0] request_write_data,
    output reg         acknowledge,
    output reg  [31:0] acknowledge_data,

    // Steering-table access
    output reg         table_request,
    output reg         table_write,
    output reg  [9:0]  table_index,
    output reg  [31:0] table_write_data,
    input  wire        table_done,
    input  wire [31:0] table_read_data,

    // Control and status
    output wire [1:0]  default_target,
    input  wire        link_up,

    // Events
    input  wire        event_malformed,
    input  wire        event_poisoned,
    input  wire        event_zero_length,
    input  wire        event_orphan_beat,
    input  wire [1:0]  event_stale,
    input  wire        event_hazard_hold
);

    localparam REGISTER_CTRL = 3'd0;
    localparam REGISTER_STATUS = 3'd1;
    localparam REGISTER_MALFORMED = 3'd2;
    localparam REGISTER_POISONED = 3'd3;
    localparam REGISTER_ZERO_LENGTH = 3'd4;
    localparam REGISTER_ORPHAN_BEAT = 3'd5;
    localparam REGISTER_STALE_RESPONSE = 3'd6;
    localparam REGISTER_HAZARD_HOLD = 3'd7;

    // Request edge. request_seen resets high, so a request left high across
    // a core reset is not taken until it has been seen low.
    wire request_synced;
    reg  request_seen;

    tph_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_synced)
    );

    always @(posedge clk) begin
        if (reset)
            request_seen <= 1'b1;
        else
            request_seen <= request_synced;
    end

    // Address and data are stable while the synchronized request is high
    wire       request_rise = request_synced & ~request_seen & ~acknowledge & ~table_request;
    wire       table_access = request_rise & ~request_address[10];
    wire       register_access = request_rise & request_address[10];
    wire       register_write = register_access & request_write;
    wire [2:0] register_select = request_address[2:0];
    wire       register_mapped = (request_address[9:3] == 7'd0);
    wire [7:0] written = (register_write & register_mapped) ? (8'd1 << register_select) : 8'd0;

    // Counters
    reg [1:0]  ctrl_default_target;
    reg [15:0] malformed_count;
    reg [15:0] poisoned_count;
    reg [15:0] zero_length_count;
    reg [15:0] orphan_beat_count;
    reg [15:0] stale_response_count;
    reg [15:0] hazard_hold_count;

    function [15:0] saturating_add;
        input [15:0] count;
        input [1:0]  amount;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {15'd0, amount};
            saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            ctrl_default_target <= 2'd0;
            malformed_count <= 16'd0;
            poisoned_count <= 16'd0;
            zero_length_count <= 16'd0;
            orphan_beat_count <= 16'd0;
            stale_response_count <= 16'd0;
            hazard_hold_count <= 16'd0;
        end else begin
            if (written[REGISTER_CTRL])
                ctrl_default_target <= request_write_data[1:0];

            if (written[REGISTER_MALFORMED])
                malformed_count <= 16'd0;
            else
                malformed_count <= saturating_add(malformed_count, {1'b0, event_malformed});

            if (written[REGISTER_POISONED])
                poisoned_count <= 16'd0;
            else
                poisoned_count <= saturating_add(poisoned_count, {1'b0, event_poisoned});

            if (written[REGISTER_ZERO_LENGTH])
                zero_length_count <= 16'd0;
            else
                zero_length_count <= saturating_add(zero_length_count, {1'b0, event_zero_length});

            if (written[REGISTER_ORPHAN_BEAT])
                orphan_beat_count <= 16'd0;
            else
                orphan_beat_count <= saturating_add(orphan_beat_count, {1'b0, event_orphan_beat});

            if (written[REGISTER_STALE_RESPONSE])
                stale_response_count <= 16'd0;
            else
                stale_response_count <= saturating_add(stale_response_count, event_stale);

            if (written[REGISTER_HAZARD_HOLD])
                hazard_hold_count <= 16'd0;
            else
                hazard_hold_count <= saturating_add(hazard_hold_count, {1'b0, event_hazard_hold});
        end
    end

    assign default_target = ctrl_default_target;

    // Register read
    reg [31:0] register_data;

    always @(*) begin
        case (register_select)
            REGISTER_CTRL: register_data = {30'd0, ctrl_default_target};
            REGISTER_STATUS: register_data = {31'd0, link_up};
            REGISTER_MALFORMED: register_data = {16'd0, malformed_count};
            REGISTER_POISONED: register_data = {16'd0, poisoned_count};
            REGISTER_ZERO_LENGTH: register_data = {16'd0, zero_length_count};
            REGISTER_ORPHAN_BEAT: register_data = {16'd0, orphan_beat_count};
            REGISTER_STALE_RESPONSE: register_data = {16'd0, stale_response_count};
            default: register_data = {16'd0, hazard_hold_count};
        endcase
        if (!register_mapped)
            register_data = 32'd0;
    end

    // Table slot request
    always @(posedge clk) begin
        if (reset)
            table_request <= 1'b0;
        else if (table_access)
            table_request <= 1'b1;
        else if (table_done)
            table_request <= 1'b0;
    end

    always @(posedge clk) begin
        if (table_access) begin
            table_write <= request_write;
            table_index <= request_address[9:0];
            table_write_data <= request_write_data;
        end
    end

    // Acknowledge, held until the request is seen low
    always @(posedge clk) begin
        if (reset)
            acknowledge <= 1'b0;
        else if (register_access | (table_request & table_done))
            acknowledge <= 1'b1;
        else if (~request_synced)
            acknowledge <= 1'b0;
    end

    always @(posedge clk) begin
        if (register_access)
            acknowledge_data <= register_data;
        else if (table_request & table_done)
            acknowledge_data <= table_read_data;
    end

endmodule
