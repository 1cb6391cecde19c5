`timescale 1ns/1ps

// The plane's reset check run on the final netlists of both levels, with the partitions' own
// control outputs watched as well
module reset_x_netlist_tb;

  wire high = 1'b1;

  // Gate masters held closed, gate count and latch census, from the netlists
  `include "gates.svh"

  reset_x_tb plane ();

  // Control outputs of each partition: in_credit, in_ready, req_vector, dep_valid, evt_drop
  localparam int COPIES = 4;
  string copy_names [COPIES] = '{"u_pg0", "u_pg1", "u_pg2", "u_pg3"};
  logic [79:0] partition_controls [COPIES];
  assign partition_controls[0] = {plane.dut.u_pg0.in_credit, plane.dut.u_pg0.in_ready, plane.dut.u_pg0.req_vector,
                                  plane.dut.u_pg0.dep_valid, plane.dut.u_pg0.evt_drop};
  assign partition_controls[1] = {plane.dut.u_pg1.in_credit, plane.dut.u_pg1.in_ready, plane.dut.u_pg1.req_vector,
                                  plane.dut.u_pg1.dep_valid, plane.dut.u_pg1.evt_drop};
  assign partition_controls[2] = {plane.dut.u_pg2.in_credit, plane.dut.u_pg2.in_ready, plane.dut.u_pg2.req_vector,
                                  plane.dut.u_pg2.dep_valid, plane.dut.u_pg2.evt_drop};
  assign partition_controls[3] = {plane.dut.u_pg3.in_credit, plane.dut.u_pg3.in_ready, plane.dut.u_pg3.req_vector,
                                  plane.dut.u_pg3.dep_valid, plane.dut.u_pg3.evt_drop};

  int known_masters = 0;
  int unknown_at_power_up = 0;
  int unknown_at_check = 0;
  int unknown_at_end = 0;
  int partition_unknown [COPIES];
  int samples = 0;

  // A gate's latch is transparent while its clock is low and follows the enable, so only the
  // masters held closed show the state the simulator gives a latch at power-up.
  initial begin
    #0.5;
    for (int master = 0; master < GATE_MASTERS; master++) begin
      if (!$isunknown(start_probes[master])) begin
        $display("gate master %s starts its latch at %b", MASTER_NAMES[master], start_probes[master]);
        known_masters++;
      end
    end
    unknown_at_power_up = unknown_latches(0);
  end

  initial begin
    wait (plane.checking);
    unknown_at_check = unknown_latches(1);
    forever begin
      #(plane.STEP_NS);
      samples++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if ($isunknown(partition_controls[copy])) begin
          if (partition_unknown[copy] == 0) begin
            $display("X on %s controls at %0t: in_credit %b in_ready %b req_vector %b dep_valid %b evt_drop %b",
                     copy_names[copy], $realtime, partition_controls[copy][79:76], partition_controls[copy][75:72],
                     partition_controls[copy][71:8], partition_controls[copy][7:4], partition_controls[copy][3:0]);
          end
          partition_unknown[copy]++;
        end
      end
    end
  end

  // The plane's own check ends the run, so the partitions' verdict is given here.
  final begin
    int failures = 0;
    unknown_at_end = unknown_latches(0);
    $display("FIGURE gate_masters %0d", GATE_MASTERS);
    $display("FIGURE gate_masters_starting_known %0d", known_masters);
    $display("FIGURE gates %0d", GATES);
    $display("FIGURE gate_latches_unknown_at_power_up %0d", unknown_at_power_up);
    $display("FIGURE gate_latches_unknown_at_check %0d", unknown_at_check);
    $display("FIGURE gate_latches_unknown_at_end %0d", unknown_at_end);
    for (int copy = 0; copy < COPIES; copy++) begin
      $display("FIGURE x_samples_%s_controls %0d", copy_names[copy], partition_unknown[copy]);
      failures += partition_unknown[copy];
    end
    $display("FIGURE partition_samples %0d", samples);
    if (known_masters) begin
      $error("CHECK RESET X NETLIST FAIL: %0d gate masters start their latch known", known_masters);
    end else if (samples == 0 || samples < plane.samples / 2) begin
      $error("CHECK RESET X NETLIST FAIL: the partitions were sampled %0d times", samples);
    end else if (failures) begin
      $error("CHECK RESET X NETLIST FAIL: %0d unknown samples on partition control outputs", failures);
    end else begin
      $display("CHECK RESET X NETLIST PASS: no partition control output unknown, %0d gates of %0d masters",
               GATES, GATE_MASTERS);
    end
  end

endmodule
