`timescale 1ns/1ps
// Profile report monitor
module fde_prof_monitor (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        prof_valid,
  input  logic [15:0] prof_data,
  input  logic        prof_phase
);

  localparam int MAX_REPORTS = 4096;

  logic [15:0] expected [MAX_REPORTS];
  int expected_count = 0;
  bit checking = 0;
  bit forbid = 0;

  // counters read by the test
  int received = 0;
  int errors = 0;
  int shown = 0;
  int phases_checked = 0;
  int edges_checked = 0;
  int cycle = 0;
  int first_phase_cycle = -1;
  int last_phase_cycle = -1;
  int report_count = 0;
  logic [15:0] last_report = '0;
  int release_cycle = 0;
  bit armed = 0;
  int low_cycles = 0;
  int report_cycles [$];
  bit phase_before = 0;
  logic valid_before = '0;
  logic [15:0] data_before = '0;

  task automatic load(input string path, input int count);
    foreach (expected[i]) expected[i] = '0;
    if (count > 0)
      $readmemh(path, expected);
    expected_count = count;
    received = 0;
  endtask

  task automatic note_error(input string text);
    errors++;
    if (shown < 12) $display("ERROR prof: %s", text);
    shown++;
  endtask

  // count cycles and take the bench's reset on the rising edge, so that every reader at the falling edge agrees
  logic reset_released = '0;

  always @(posedge clk_core) begin
    cycle++;
    reset_released <= rst_core_n;
  end

  always @(negedge clk_core) begin
    if (reset_released !== 1'b1) begin
      armed = 0;
      first_phase_cycle = -1;
      release_cycle = cycle;
      low_cycles++;
      report_count = 0;

      // check the port registers once the core reset has acted
      if (low_cycles > 5 && prof_phase !== 1'b0)
        note_error($sformatf("cycle %0d: prof_phase %b during the core reset", cycle, prof_phase));
      if (low_cycles > 12 && (prof_valid !== 1'b0 || prof_data !== '0))
        note_error($sformatf("cycle %0d: prof_valid %b prof_data %h during the core reset, 0 expected", cycle, prof_valid, prof_data));
    end else begin
      low_cycles = 0;

      // check that no control output is unknown once the reset has acted
      if (cycle - release_cycle > 16 && $isunknown({prof_valid, prof_phase}))
        note_error($sformatf("cycle %0d: prof_valid %b prof_phase %b unknown", cycle, prof_valid, prof_phase));

      // check the period of prof_phase
      if (first_phase_cycle < 0 && cycle - release_cycle == 12)
        note_error($sformatf("cycle %0d: no prof_phase within 12 cycles of the core reset release", cycle));
      if (prof_phase === 1'b1 && first_phase_cycle < 0) begin
        first_phase_cycle = cycle;
        armed = 1;
        if (release_cycle > 0 && (cycle - release_cycle < 6 || cycle - release_cycle > 7))
          note_error($sformatf("cycle %0d: first prof_phase %0d cycles after rst_core_n rose, 6 or 7 expected",
                               cycle, cycle - release_cycle));
      end
      if (armed) begin
        phases_checked++;
        if ((prof_phase === 1'b1) != ((cycle - first_phase_cycle) % 4 == 0))
          note_error($sformatf("cycle %0d: prof_phase %b, expected %0b (first seen in cycle %0d)",
                               cycle, prof_phase, (cycle - first_phase_cycle) % 4 == 0, first_phase_cycle));
      end

      // check that the report changes only at a quarter-rate edge
      if (armed && cycle != first_phase_cycle && (prof_valid !== valid_before || prof_data !== data_before)) begin
        edges_checked++;
        if (!phase_before)
          note_error($sformatf("cycle %0d: prof_valid/prof_data changed from %b/%h to %b/%h without prof_phase in the cycle before",
                               cycle, valid_before, data_before, prof_valid, prof_data));
      end
      if (prof_valid === 1'b1 && valid_before !== 1'b1) begin
        report_cycles.push_back(cycle);
      end
      if (report_count == 0 && cycle - release_cycle > 12 && prof_valid !== 1'b1 && prof_data !== '0)
        note_error($sformatf("cycle %0d: prof_data %h before the first report, 0 expected", cycle, prof_data));

      // sample as a clk_core receiver does
      if (armed && prof_phase === 1'b1 && prof_valid === 1'b1) begin
        report_count++;
        last_report = prof_data;
        if (forbid)
          note_error($sformatf("cycle %0d: report %h where no report may come", cycle, prof_data));
        if (checking) begin
          if (received >= expected_count)
            note_error($sformatf("cycle %0d: report %0d beyond the %0d expected, seen %h",
                                 cycle, received, expected_count, prof_data));
          else if (prof_data !== expected[received])
            note_error($sformatf("cycle %0d: report %0d expected %h, seen %h",
                                 cycle, received, expected[received], prof_data));
          else
            $display("[%0d] prof: report %0d = %h as expected", cycle, received, prof_data);
          received++;
        end
      end
    end
    phase_before = (prof_phase === 1'b1) && armed;
    valid_before = prof_valid;
    data_before = prof_data;
  end

endmodule
