// ---------------------------------------------------------------
// tb_address_group_map.sv : every group map against the model
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module tb_address_group_map;

    localparam int CASES = 2 * 7 * 32;

    logic [4:0]  group;
    logic [2:0]  partner;
    logic        inverse;
    logic [19:0] bank_address;
    logic [7:0]  bank_select;
    logic [7:0]  word_bank;
    logic [7:0]  twiddle_address_first;
    logic [7:0]  twiddle_address_second;

    logic [51:0] expected [0:CASES-1];

    int errors = 0;
    int fault  = 0;

    address_group_map u_dut (
        .group                  (group),
        .partner                (partner),
        .inverse                (inverse),
        .bank_address           (bank_address),
        .bank_select            (bank_select),
        .word_bank              (word_bank),
        .twiddle_address_first  (twiddle_address_first),
        .twiddle_address_second (twiddle_address_second)
    );

    initial begin
        string file;
        int    index;

        if (!$value$plusargs("vectors=%s", file)) begin
            $display("error: no +vectors file");
            $display("0 passed, 1 failed");
            $finish;
        end
        void'($value$plusargs("fault=%d", fault));
        $readmemh(file, expected);

        index = 0;
        for (int i = 0; i < 2; i++) begin
            for (int m = 0; m < 7; m++) begin
                for (int g = 0; g < 32; g++) begin
                    logic [51:0] got;
                    logic [51:0] want;
                    inverse = i[0];
                    partner = m[2:0];
                    group   = g[4:0];
                    #1;
                    got  = {bank_address, bank_select, word_bank, twiddle_address_first, twiddle_address_second};
                    want = expected[index];
                    if (fault != 0 && index == 100) begin
                        want[0] = ~want[0];
                    end
                    if (got !== want) begin
                        if (errors < 8) begin
                            $display("inverse %0d partner %0d group %0d: got %013h, expected %013h", i, m, g, got, want);
                        end
                        errors++;
                    end
                    index++;
                end
            end
        end

        $display("%0d of %0d group maps differ from the model", errors, CASES);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
