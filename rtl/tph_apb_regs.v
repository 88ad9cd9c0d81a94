// APB4 completer. ID and unmapped addresses are answered at once in this
// clock domain. Table and core-register accesses raise a four-phase request
// towards the core clock with the address and data held in flops, wait for
// the synchronized acknowledge, then drop the request, and a new one starts
// only after the acknowledge has been seen low. While the core is seen in
// reset these accesses end at once with an error.

module tph_apb_regs (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_ports,

    // APB
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [12:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // Handshake to the core domain
    output reg         request,
    output reg  [10:0] request_address,
    output reg         request_write,
    output reg  [31:0] request_write_data,
    input  wire        acknowledge,
    input  wire [31:0] acknowledge_data,
    input  wire        core_reset
);

    localparam ID_VALUE = 32'h5450_4801;
    localparam ID_WORD = 11'h408;

    wire acknowledge_synced;
    wire core_in_reset;

    tph_sync u_acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    tph_sync u_core_reset_sync (
        .clk      (clk),
        .data_in  (core_reset),
        .data_out (core_in_reset)
    );

    // Address decode on the word address
    wire [10:0] word = apb_paddr[12:2];
    wire        access = apb_psel & apb_penable;
    wire        id_hit = (word == ID_WORD);
    wire        core_hit = ~word[10] | (word[9:3] == 7'd0);
    wire        bad_strobe = apb_pwrite & (apb_pstrb != 4'hF);
    wire        local_access = ~core_hit | bad_strobe;
    wire        core_access = access & ~local_access;

    // Transfer state
    reg        waiting;
    reg        done;
    reg [31:0] response_data;

    wire in_reset = reset | reset_ports;
    wire start = core_access & ~waiting & ~done & ~acknowledge_synced & ~core_in_reset & ~reset_ports;
    wire abort = core_access & ~done & core_in_reset;
    wire answered = waiting & acknowledge_synced & ~core_in_reset;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            waiting <= 1'b0;
            done <= 1'b0;
        end else begin
            if (start) begin
                request <= 1'b1;
                waiting <= 1'b1;
            end else if (abort | answered) begin
                request <= 1'b0;
                waiting <= 1'b0;
            end
            done <= answered;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            request_address <= word;
            request_write <= apb_pwrite;
            request_write_data <= apb_pwdata;
        end
        if (answered)
            response_data <= acknowledge_data;
    end

    // Response
    wire unmapped = ~core_hit & ~id_hit;

    assign apb_pready = ~in_reset & access & (local_access | abort | done);
    assign apb_pslverr = apb_pready & (bad_strobe | unmapped | abort);
    wire   id_read = id_hit & ~apb_pwrite;
    wire   core_read = done & ~apb_pwrite;

    assign apb_prdata = id_read ? ID_VALUE : (core_read ? response_data : 32'd0);

endmodule
