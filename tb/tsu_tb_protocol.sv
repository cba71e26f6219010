module tsu_tb_protocol
  import tsu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vtx_valid,
  input  logic         vtx_ready,
  input  logic [4:0]   vtx_slot,
  input  logic [127:0] vtx_pos,
  input  logic         tri_valid,
  input  logic         tri_ready,
  input  logic [32:0]  tri_payload,
  input  logic         ret_valid,
  input  logic         ret_ready,
  input  logic [15:0]  ret_tag,
  input  logic         ps_valid,
  input  logic         ps_ready,
  input  logic [383:0] ps_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output int           failures,
  output int           drain_closed
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 3;
  localparam int N_CHECKS = 20;

  int    seen [N_CHECKS];
  string first_text [N_CHECKS];

  initial begin
    failures = 0;
    drain_closed = 0;
    foreach (seen[i]) seen[i] = 0;
  end

  // each check prints its first few failures and counts the rest
  function automatic void complain(int check, string text);
    failures++;
    seen[check]++;
    if (seen[check] == 1) first_text[check] = text;
    if (seen[check] <= SHOWN) $display("BENCH FAIL %0.3f ns protocol: %s", $realtime, text);
  endfunction

  function automatic void summary();
    foreach (seen[i]) begin
      if (seen[i] > SHOWN) $display("protocol: %0d failures in all of: %s", seen[i], first_text[i]);
    end
  endfunction

  // core reset window, counted in clk rising edges with rst_n sampled there
  int  core_low = 0;
  int  core_high = 100;
  int  core_run = 0;
  bit  core_started = 1'b0;
  bit  core_quiet;
  bit  core_excused;

  always_comb begin
    core_quiet = (!rst_n && core_low >= 3) || (rst_n && core_high <= 2 && core_run >= 4);
    core_excused = !rst_n || core_high <= 2;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low <= core_low + 1;
      core_run <= core_low + 1;
      core_high <= 0;
      if (core_low >= 3) core_started <= 1'b1;
    end else begin
      core_low <= 0;
      core_high <= core_high + 1;
    end
  end

  // nothing accepted or offered while the core is in reset
  always @(posedge clk) begin
    if (core_quiet) begin
      if (vtx_ready || tri_ready) complain(2, "vtx_ready or tri_ready high during core reset");
      if (ps_valid || ret_valid) complain(3, "ps_valid or ret_valid high during core reset");
    end
  end

  // outputs known once reset has acted
  always @(posedge clk) begin
    if (core_started) begin
      assert (!$isunknown({ps_valid, ret_valid, vtx_ready, tri_ready}))
      else complain(4, "control output unknown after reset");
      assert (!(ps_valid && $isunknown(ps_data))) else complain(5, "ps_data unknown while ps_valid");
      assert (!(ret_valid && $isunknown(ret_tag))) else complain(6, "ret_tag unknown while ret_valid");
    end
  end

  // valid held and payload stable until ready
  logic         ps_waiting = 1'b0;
  logic [383:0] ps_held;
  logic         ret_waiting = 1'b0;
  logic [15:0]  ret_held;
  logic         vtx_waiting = 1'b0;
  logic [132:0] vtx_held;
  logic         tri_waiting = 1'b0;
  logic [32:0]  tri_held;

  always @(posedge clk) begin
    if (!core_excused) begin
      if (ps_waiting) assert (ps_valid && ps_data == ps_held) else complain(7, "ps_valid dropped or ps_data changed before ps_ready");
      if (ret_waiting) assert (ret_valid && ret_tag == ret_held) else complain(8, "ret_valid dropped or ret_tag changed before ret_ready");
      if (vtx_waiting) assert (vtx_valid && {vtx_slot, vtx_pos} == vtx_held) else complain(9, "vertex write withdrawn before vtx_ready");
      if (tri_waiting) assert (tri_valid && tri_payload == tri_held) else complain(10, "triangle withdrawn before tri_ready");
    end
    ps_waiting <= ps_valid && !ps_ready && !core_excused;
    ps_held <= ps_data;
    ret_waiting <= ret_valid && !ret_ready && !core_excused;
    ret_held <= ret_tag;
    vtx_waiting <= vtx_valid && !vtx_ready && !core_excused;
    vtx_held <= {vtx_slot, vtx_pos};
    tri_waiting <= tri_valid && !tri_ready && !core_excused;
    tri_held <= tri_payload;
  end

  // credits never ahead of triangles, and no more in flight than the limit
  int sent = 0;
  int credited = 0;

  always @(posedge clk) begin
    if (core_quiet) begin
      sent <= 0;
      credited <= 0;
    end else begin
      sent <= sent + int'(tri_valid && tri_ready);
      credited <= credited + int'(ret_valid && ret_ready);
      if (ret_valid && ret_ready && credited >= sent) complain(11, "credit without a triangle in flight");
      if (sent - credited > SPEC_N_TRI + 2) complain(12, $sformatf("%0d triangles in flight", sent - credited));
    end
  end

  // APB reset window, in pclk rising edges
  int  apb_low = 0;
  int  apb_high = 100;
  int  apb_run = 0;
  bit  apb_quiet;

  always_comb apb_quiet = (!presetn && apb_low >= 3) || (presetn && apb_high <= 2 && apb_run >= 4);

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low <= apb_low + 1;
      apb_run <= apb_low + 1;
      apb_high <= 0;
    end else begin
      apb_low <= 0;
      apb_high <= apb_high + 1;
    end
  end

  // APB slave answers
  logic        apb_waiting = 1'b0;
  logic [44:0] apb_held;

  always @(posedge pclk) begin
    if (apb_quiet && apb_psel && apb_penable && apb_pready) complain(13, "APB transfer completed during APB reset");
    if (apb_psel && apb_penable && apb_pready) begin
      assert (!$isunknown({apb_pslverr, apb_prdata})) else complain(14, "prdata or pslverr unknown at completion");
    end
    if (apb_waiting && presetn) begin
      assert (apb_psel && apb_penable && {apb_pwrite, apb_paddr, apb_pwdata} == apb_held)
      else complain(15, "APB transfer changed before pready");
    end
    apb_waiting <= apb_psel && apb_penable && !apb_pready && presetn;
    apb_held <= {apb_pwrite, apb_paddr, apb_pwdata};
  end

  // ports closed while a configuration write drains
  real clk_step = 1.111;
  real clk_last = 0.0;
  real drain_start = 0.0;
  real drain_opened = 0.0;
  bit  drain_active = 1'b0;
  int  drain_reports = 0;

  always @(posedge clk) begin
    if (clk_last > 0.0) clk_step = $realtime - clk_last;
    clk_last = $realtime;
  end

  // the first transfer after either reset may wait for the core's earlier request, so its drain is not timed
  bit  apb_fresh = 1'b1;
  real core_released = 0.0;

  always @(posedge rst_n) core_released = $realtime;

  // a core reset ends the drain, since the core drops the request
  always @(posedge pclk) begin
    if (!presetn) apb_fresh <= 1'b1;
    else if (apb_psel && apb_penable && apb_pready) apb_fresh <= 1'b0;
    if (drain_active && apb_psel && apb_penable && apb_pready && drain_opened > 0.0 && drain_reports < SHOWN) begin
      drain_reports++;
      $display("  the write to %h from %0.3f ns completed at %0.3f ns, the ports opened at %0.3f ns",
               apb_paddr, drain_start, $realtime, drain_opened);
    end
    if (!apb_psel || !presetn || !rst_n) drain_active <= 1'b0;
    else if (!apb_penable && apb_pwrite && word_index(apb_paddr) >= 0 && !apb_fresh
             && $realtime > core_released + 20.0 + 4.0 * clk_step) begin
      drain_active <= 1'b1;
      drain_start <= $realtime;
      drain_opened <= 0.0;
    end else if (apb_penable && apb_pready) drain_active <= 1'b0;
  end

  always @(posedge clk) begin
    if (drain_active && !core_excused && $realtime > drain_start + 10.0 + 4.0 * clk_step) begin
      drain_closed <= drain_closed + 1;
      if (vtx_ready || tri_ready) begin
        if (drain_opened == 0.0) drain_opened = $realtime;
        complain(16, $sformatf("vtx_ready or tri_ready high while the configuration write to %h from %0.3f ns drains", apb_paddr, drain_start));
      end
    end
  end

endmodule
