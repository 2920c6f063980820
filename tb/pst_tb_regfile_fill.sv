`timescale 1ns/1ps

// bound into every fakeregfile_128x64, so that each macro starts with its own random rows
module pst_tb_regfile_fill;

  initial begin
    string path;
    int unsigned seed;
    int state;

    path = $sformatf("%m");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (path[index]) begin
      seed = seed * 31 + path[index];
    end
    state = int'(seed);
    for (int row = 0; row < 128; row++) begin
      fakeregfile_128x64.mem[row] = {$random(state), $random(state)};
    end
  end

endmodule
