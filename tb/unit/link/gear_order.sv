// ==========================================================================
// gear_order.sv  Order check of the edge clock start-up outputs
// ==========================================================================

module gear_order (
  input logic enable,
  input logic edge_clock,
  input logic eclk_stop,
  input logic divider_rst,
  input logic gear_rst
);

  int errors = 0;

  always @(negedge divider_rst)
    if (enable && (!eclk_stop || edge_clock)) begin
      errors++;
      $display("divider released at %0t with the edge clock running", $time);
    end

  always @(negedge gear_rst)
    if (eclk_stop || divider_rst) begin
      errors++;
      $display("gearboxes released at %0t before the edge clock restarted", $time);
    end

  // True when no release came out of order and the divider model saw no
  // release with its clock running.
  function automatic bit clean(input string when, input int early_releases);
    if (errors == 0 && early_releases == 0) return 1'b1;
    $display("sequence %s: %0d order errors, %0d early divider releases", when,
             errors, early_releases);
    return 1'b0;
  endfunction

endmodule
