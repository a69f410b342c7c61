// Address pattern dump
module gorai_address_tb;

  logic [2:0] pattern;
  logic [1:0] slot;
  logic [6:0] outer;
  logic [6:0] inner;
  logic [2:0] position;
  logic [3:0] register_field;
  logic [6:0] data_word;
  logic [6:0] twiddle_word;
  logic       twiddle_half;
  logic [6:0] write_word;
  logic       write_half;
  logic [3:0] first;
  logic [3:0] second;
  logic       quarter;
  logic [2:0] bank;
  logic [7:0] bank_address;
  logic       exchange;
  logic       dm_write_allowed;
  logic       sm_write_allowed;
  logic       pattern_fault;

  gorai_address u_address (.*);

  // Print every pattern, slot and index for the model to compare
  initial begin
    int file;
    string path;
    path = "build/engine/address_rtl.txt";
    void'($value$plusargs("out=%s", path));
    file = $fopen(path, "w");
    register_field = 4'd9;
    for (int p = 0; p < 6; p++) begin
      for (int s = 0; s < 4; s++) begin
        for (int o = 0; o < 8; o++) begin
          for (int i = 0; i < 64; i++) begin
            for (int q = 0; q < 8; q++) begin
              pattern = 3'(p);
              slot = 2'(s);
              outer = 7'(o);
              inner = 7'(i);
              position = 3'(q);
              #1;
              $fdisplay(file, "%0d %0d %0d %0d %0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", p, s, o, i, q,
                        data_word, twiddle_word, twiddle_half, write_word, write_half, first, second, quarter,
                        bank, bank_address, exchange, pattern_fault);
            end
          end
        end
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
