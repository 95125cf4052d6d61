// Operand register file, 24 x 48

// Each slot of six entries runs on its own gated clock that opens for any of
// the slot's load beats. Read indices are registered one-hot, so a read is a
// single AND-OR level per entry into the read data flop.
module np_regfile (
    input  logic            clk,
    input  logic            scan_en,
    input  logic            write_valid,
    input  logic [4:0]      write_address,
    input  logic [95:0]     write_data,
    input  logic [2:0][4:0] read_index,
    output logic [2:0][47:0] read_data
);

    logic [23:0][47:0] entries;
    logic [11:0]      pair_write;
    logic [3:0]       slot_enable;
    logic [3:0]       slot_clock;
    logic [2:0][23:0] read_select;

    // Decode the written pair
    always_comb begin
        for (int pair = 0; pair < 12; pair++) begin
            pair_write[pair] = write_valid && (write_address[4:1] == 4'(pair));
        end
    end

    // Gate each slot and write its pairs
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign slot_enable[slot] = |pair_write[3*slot+2:3*slot];

        dn_clock_gate u_gate (
            .clk      (clk),
            .enable   (slot_enable[slot]),
            .scan_en  (scan_en),
            .gated_clk(slot_clock[slot])
        );

        for (genvar pair = 0; pair < 3; pair++) begin : g_pair
            logic [95:0] pair_entries;

            always_ff @(posedge slot_clock[slot]) begin
                if (pair_write[3*slot+pair]) begin
                    pair_entries <= write_data;
                end
            end

            assign entries[6*slot+2*pair+1:6*slot+2*pair] = pair_entries;
        end
    end

    // Register the read selects one-hot
    always_ff @(posedge clk) begin
        for (int port = 0; port < 3; port++) begin
            for (int entry = 0; entry < 24; entry++) begin
                read_select[port][entry] <= (read_index[port] == 5'(entry));
            end
        end
    end

    // Read through an AND-OR tree
    always_ff @(posedge clk) begin
        for (int port = 0; port < 3; port++) begin
            logic [47:0] selected;
            selected = '0;
            for (int entry = 0; entry < 24; entry++) begin
                selected = selected | ({48{read_select[port][entry]}} & entries[entry]);
            end
            read_data[port] <= selected;
        end
    end

endmodule
