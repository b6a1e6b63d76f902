// Steering SRAM input timing

`timescale 1ns / 1ps

module steer_pins_tb;

  pex_tb bench ();

  int edge_changes = 0;
  int other_changes = 0;

  // Every input of the steering SRAM must move only at a rising clk_core edge. The table keeps its
  // contents through a core reset, and an input that the reset moves between edges can break the
  // macro's hold window during a write.
  always @(bench.dut.u_steering.u_ram.en or bench.dut.u_steering.u_ram.wr_en or
           bench.dut.u_steering.u_ram.addr or bench.dut.u_steering.u_ram.wr_data)
    if (bench.checks_armed) begin
      if ($realtime == bench.core_edge_time) begin
        edge_changes++;
      end else begin
        other_changes++;
        $display("STEER PINS FAIL at %0.3f ns: steering SRAM inputs changed %0.3f ns after a clk_core edge (en %b, wr_en %b, addr %0d)",
                 $realtime, $realtime - bench.core_edge_time, bench.dut.u_steering.u_ram.en,
                 bench.dut.u_steering.u_ram.wr_en, bench.dut.u_steering.u_ram.addr);
      end
    end

  // The next values (D inputs) of the registers that hold the address and data of a table write must not move
  // between edges either: a reset that moved them just before an edge could let some of these registers take
  // the old word and some the new, and the write that follows would put a mixed word at a mixed address. Only
  // the write enable may follow the reset, so that the reset decides only whether the write in flight happens.
  // The fetch address is not checked here: it addresses reads only, with the write enable low.
  int next_edge_changes = 0;
  int next_other_changes = 0;

  always @(bench.dut.u_ingress.steer_addr_next or bench.dut.u_ingress.steer_data_next)
    if (bench.checks_armed) begin
      if ($realtime == bench.core_edge_time) begin
        next_edge_changes++;
      end else begin
        next_other_changes++;
        $display("STEER PINS FAIL at %0.3f ns: next steering write address or data changed %0.3f ns after a clk_core edge (address %0d, pop_config %b, rst_core_n %b)",
                 $realtime, $realtime - bench.core_edge_time, bench.dut.u_ingress.steer_addr_next,
                 bench.dut.u_ingress.pop_config, bench.rst_core_n);
      end
    end

  final begin
    $display("steer pins: %0d input changes at clk_core edges, %0d between edges", edge_changes, other_changes);
    $display("steer pins: %0d next-value changes at clk_core edges, %0d between edges", next_edge_changes,
             next_other_changes);
    if (other_changes == 0 && edge_changes > 0 && next_other_changes == 0 && next_edge_changes > 0)
      $display("steer pins: PASS");
    else
      $display("steer pins: FAIL");
  end

endmodule
