package pcc_scan_pkg;

  localparam int EXTRA_CYCLES = 256;

  // chains from the table the driver writes: chain, in bit, out bit, clock, length, inversions
  class scan_plan;
    int    chain[$];
    int    in_bit[$];
    int    out_bit[$];
    string clock[$];
    int    length[$];
    int    inversions[$];
    bit    pattern[$][$];
    int    compared[$];
    int    mismatches[$];
    int    first_mismatch[$];
    int    cycles;
    int    errors;

    function bit load(string path);
      int    file;
      int    fields;
      int    values[5];
      string name;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR cannot read the chain table %s", path);
        return 1'b0;
      end
      while (!$feof(file)) begin
        fields = $fscanf(file, "%d %d %d %s %d %d\n", values[0], values[1], values[2], name, values[3], values[4]);
        if (fields == 6) begin
          chain.push_back(values[0]);
          in_bit.push_back(values[1]);
          out_bit.push_back(values[2]);
          clock.push_back(name);
          length.push_back(values[3]);
          inversions.push_back(values[4]);
        end else if (fields > 0) begin
          $display("ERROR chain table line with %0d fields", fields);
          $fclose(file);
          return 1'b0;
        end
      end
      $fclose(file);
      return chain.size() > 0;
    endfunction

    function void draw();
      bit bits[$];
      cycles = 0;
      foreach (length[c]) begin
        if (length[c] + EXTRA_CYCLES > cycles) begin
          cycles = length[c] + EXTRA_CYCLES;
        end
      end
      foreach (chain[c]) begin
        bits.delete();
        for (int t = 0; t < cycles; t++) begin
          bits.push_back(1'($urandom));
        end
        pattern.push_back(bits);
        compared.push_back(0);
        mismatches.push_back(0);
        first_mismatch.push_back(-1);
      end
    endfunction

    function logic scan_bit(int c, int t);
      return pattern[c][t];
    endfunction

    // after t rising edges the out port shows the bit that went in length edges earlier
    function void compare(int c, int t, logic value);
      logic expected;
      if (t < length[c]) begin
        return;
      end
      expected = pattern[c][t - length[c]] ^ inversions[c][0];
      compared[c]++;
      if (value !== expected) begin
        if (mismatches[c] == 0) begin
          first_mismatch[c] = t;
          $display("ERROR chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b", chain[c], out_bit[c], value, t, expected);
        end
        mismatches[c]++;
      end
    endfunction

    function int summary();
      int failed;
      failed = 0;
      foreach (chain[c]) begin
        if (mismatches[c] > 0 || compared[c] < EXTRA_CYCLES) begin
          failed++;
        end
        $display("chain %0d on %s: %0d flops, %0d inversions, %0d bits compared, %0d wrong%s", chain[c], clock[c], length[c],
                 inversions[c], compared[c], mismatches[c],
                 mismatches[c] > 0 ? $sformatf(", first after %0d shifts", first_mismatch[c]) : "");
      end
      return failed;
    endfunction
  endclass

endpackage
