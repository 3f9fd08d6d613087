module slice_bist_force;

  timeunit 1ns;
  timeprecision 1fs;

  string path;
  int place = -1;
  int index = -1;

  // the netlist escapes the slice instance names, so the index is the last digit ahead of this instance
  initial begin
    path = $sformatf("%m");
    for (int k = 0; k + 11 <= path.len(); k++)
      if (path.substr(k, k + 10) == ".bist_force")
        place = k;
    for (int k = place - 1; k >= 0 && index < 0; k--)
      if (path.getc(k) >= "0" && path.getc(k) <= "9")
        index = path.getc(k) - "0";
    if (index >= 0 && index < 4)
      vdsp_tb.bound_slices[index] = 1'b1;
  end

  always @(vdsp_tb.silent_slices)
    if (index >= 0 && vdsp_tb.silent_slices[index])
      force vdsp_slice.bist_done = 1'b0;
    else
      release vdsp_slice.bist_done;

  always @(vdsp_tb.fail_forced_slices or vdsp_tb.forced_fail)
    if (index >= 0 && vdsp_tb.fail_forced_slices[index])
      force vdsp_slice.bist_fail = vdsp_tb.forced_fail;
    else
      release vdsp_slice.bist_fail;

endmodule

// one in every slice of the design
bind vdsp_slice slice_bist_force bist_force();
