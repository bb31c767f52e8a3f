// Unknown-output counts by signal, shared by the four-state harnesses

localparam int SIGNALS = 64;

integer unknown [SIGNALS];
integer checked [SIGNALS];
string  names [SIGNALS];
integer valid_samples [8];

initial begin
  for (int i = 0; i < SIGNALS; i++) begin
    unknown[i] = 0;
    checked[i] = 0;
  end
  for (int i = 0; i < 8; i++) begin
    valid_samples[i] = 0;
  end
end

// The parity of a vector is unknown when any bit is X or Z.
task automatic check(input int index, input string name, input logic parity);
  names[index] = name;
  checked[index] = checked[index] + 1;
  if (parity !== 1'b0 && parity !== 1'b1) begin
    if (unknown[index] == 0) begin
      $display("four_state: %s unknown at %0.3f ns", name, $realtime);
    end
    unknown[index] = unknown[index] + 1;
  end
endtask

task automatic finish_check();
  int failed;
  failed = 0;
  for (int i = 0; i < SIGNALS; i++) begin
    if (checked[i] > 0) begin
      $display("four_state: checked %s %0d unknown of %0d", names[i], unknown[i], checked[i]);
    end
    if (unknown[i] > 0) begin
      failed++;
    end
  end
  if (failed > 0) begin
    $display("FOUR_STATE FAIL %0d outputs unknown after reset", failed);
  end else begin
    $display("FOUR_STATE PASS");
  end
  $finish;
endtask
