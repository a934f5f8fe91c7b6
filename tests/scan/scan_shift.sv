`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 8192
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int TAIL = 128;

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  history [CHAINS][MAX_CYCLES];
  int  checked [CHAINS];
  int  misses [CHAINS];
  int  first_miss [CHAINS];

  initial begin
    int chains;
    int longest;
    int registers;
    int failed;

    clk = 1'b0;
    scan_in = '0;

    // chain lengths and inversions traced from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("scan shift: FAIL (the chain list does not give %0d chains)", CHAINS);
      $error("chain list");
      $finish;
    end
    longest = 0;
    registers = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", i), value) || length[i] < 1) begin
        $display("scan shift: FAIL (no length or inversion for chain %0d)", i);
        $error("chain list");
        $finish;
      end
      invert[i] = value[0];
      longest = length[i] > longest ? length[i] : longest;
      registers += length[i];
      first_miss[i] = -1;
    end
    if (longest + TAIL >= MAX_CYCLES) begin
      $display("scan shift: FAIL (chain of %0d registers is longer than the bench allows)", longest);
      $error("chain length");
      $finish;
    end

    // shift at 100 MHz, sampling each output after the edge
    for (int cycle = 1; cycle <= longest + TAIL; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        history[i][cycle] = 1'($urandom);
        scan_in[i] = history[i][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (history[i][cycle - length[i] + 1] ^ invert[i])) begin
            misses[i]++;
            if (first_miss[i] < 0) first_miss[i] = cycle;
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (misses[i] != 0) begin
        failed++;
        $display("chain %0d: %0d registers, %0d of %0d bits wrong, first in cycle %0d", i, length[i], misses[i],
                 checked[i], first_miss[i]);
      end else begin
        $display("chain %0d: %0d registers, %0d bits shifted through", i, length[i], checked[i]);
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL (%0d of %0d chains wrong)", failed, CHAINS);
      $error("scan shift");
    end else begin
      $display("scan shift: PASS (%0d chains, %0d registers)", CHAINS, registers);
    end
    $finish;
  end

endmodule
