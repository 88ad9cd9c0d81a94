// Steering table in four single-port banks, interleaved on the low tag bits.
// A TLP lookup always has its bank. An APB access waits for the first cycle
// in which its own bank has no lookup, and its read data are returned in
// the cycle after, with table_done.

module tph_steer_table (
    input  wire        clk,
    input  wire        reset,

    // Lookup
    input  wire        lookup_valid,
    input  wire [1:0]  lookup_bank,
    input  wire [7:0]  lookup_row,

    // APB access
    input  wire        table_request,
    input  wire        table_write,
    input  wire [9:0]  table_index,
    input  wire [31:0] table_write_data,
    output wire        table_done,
    output reg  [31:0] table_read_data,

    // Bank read data for the realigner
    output wire [19:0] bank_entries
);

    // Index {ST, PH} splits into bank ST[1:0] and row {ST[7:2], PH}
    wire [1:0] table_bank = table_index[3:2];
    wire [7:0] table_row = {table_index[9:4], table_index[1:0]};

    reg        table_issued;
    wire [3:0] lookup_hit = lookup_valid ? (4'd1 << lookup_bank) : 4'd0;
    wire [3:0] table_want = (table_request & ~table_issued) ? (4'd1 << table_bank) : 4'd0;
    wire [3:0] table_hit = table_want & ~lookup_hit;

    always @(posedge clk) begin
        if (reset)
            table_issued <= 1'b0;
        else
            table_issued <= (table_hit != 4'd0);
    end

    assign table_done = table_issued;

    // Banks
    wire [31:0] read_data [0:3];

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            tph_sram_256x32 u_bank (
                .clk        (clk),
                .enable     (lookup_hit[bank] | table_hit[bank]),
                .write      (table_hit[bank] & table_write),
                .address    (lookup_hit[bank] ? lookup_row : table_row),
                .write_data (table_write_data),
                .read_data  (read_data[bank])
            );
        end
    endgenerate

    // The access index holds until table_request falls after table_done
    always @(*) begin
        case (table_bank)
            2'd0: table_read_data = read_data[0];
            2'd1: table_read_data = read_data[1];
            2'd2: table_read_data = read_data[2];
            default: table_read_data = read_data[3];
        endcase
    end

    assign bank_entries = {read_data[3][4:0], read_data[2][4:0], read_data[1][4:0], read_data[0][4:0]};

endmodule
