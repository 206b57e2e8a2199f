// ==========================================================================
// jtag_tasks.svh    TAP driver tasks of the netlist testbenches
// ==========================================================================

// The including module declares tck, tms, tdi and tdo. TMS and TDI change
// on the falling tck edge and tdo is sampled on the rising edge.

task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

// ----------------------------------------------------------------------------
// Shifts from and back to Run-Test/Idle
// ----------------------------------------------------------------------------

task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
  logic unused;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int index = 0; index < 4; index++) begin
    tap_step(index == 3, code[index], captured[index]);
  end
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  logic unused;
  data_out = '0;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int index = 0; index < length; index++) begin
    tap_step(index == length - 1, data_in[index], data_out[index]);
  end
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask
