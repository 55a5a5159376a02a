// Unit clock gate checks

// The checks sit on the integrated clock gate cell, so they find the same gates in the RTL and in a
// flattened netlist. The windows come from the testbench, which sets them from its own traffic.
package unit_gate_census;
  int gates = 0;
endpackage

module unit_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  string path;
  bit sfu_gate;
  bit unit_gate;

  function automatic bit path_holds(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pick the gates that valid bits open: lanes, clip and pack, and the SFU
  initial begin
    path = $sformatf("%m");
    sfu_gate = path_holds(path, "u_sfu_clock_gate");
    unit_gate = sfu_gate || path_holds(path, "u_lane.u_clock_gate") || path_holds(path, "u_record_clock_gate") ||
                path_holds(path, "u_retire_clock_gate");
    if (unit_gate) begin
      unit_gate_census::gates++;
    end
  end

  // Judge the enable that the latch takes for this edge, test enable included
  always @(posedge CLK) begin
    if (unit_gate && medellin_ge_tb.units_idle) begin
      assert (!(ENA || SE))
      else $error("%s is open at cycle %0d with no valid work in any unit", path, medellin_ge_tb.cycle);
    end
    if (sfu_gate && medellin_ge_tb.sfu_unused) begin
      assert (!(ENA || SE))
      else $error("%s is open at cycle %0d in a workload without SFU words", path, medellin_ge_tb.cycle);
    end
    if (sfu_gate && !medellin_ge_tb.rst_n && medellin_ge_tb.cycle > medellin_ge_tb.UNCHECKED_CYCLES) begin
      assert (ENA || SE)
      else $error("%s is closed at cycle %0d while rst_n is low", path, medellin_ge_tb.cycle);
    end
  end

endmodule

// Fail when the bind finds fewer unit gates than one lane and the SFU have
module unit_gate_count_check;

  initial begin
    #(10.0);
    assert (unit_gate_census::gates >= 4)
    else $error("the unit gate checks found %0d unit clock gates, at least 4 are needed", unit_gate_census::gates);
  end

endmodule

bind ICGx1_ASAP7_75t_L unit_gate_check u_unit_gate_check (.CLK(CLK), .ENA(ENA), .SE(SE));
bind medellin_ge unit_gate_count_check u_unit_gate_count_check ();
