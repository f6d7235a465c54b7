// ECP5 PLL simulation model

`timescale 1ps / 1ps

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Output index 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3
  function automatic integer divider(input integer index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic integer static_phase(input integer index);
    case (index)
      0: return 8 * (CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE;
      1: return 8 * (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE;
      2: return 8 * (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE;
      default: return 8 * (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE;
    endcase
  endfunction

  localparam integer FEEDBACK_OUTPUT =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam bit EXTERNAL_FEEDBACK = (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
                                      FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3");

  // Outputs start once the input period has repeated this many times
  localparam integer START_EDGES = 4;

  function automatic bit output_enabled(input integer index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  int error_count = 0;

  function automatic int errors();
    return error_count;
  endfunction

  integer lock_cycles = 256;

  initial begin
    if ($value$plusargs("ecp5_pll_lock_cycles=%d", lock_cycles))
      $display("[%0t] %m: lock after %0d input cycles", $realtime, lock_cycles);
  end

  // Phase offsets in eighths of a VCO period
  integer phase_steps [4];

  initial
    for (int i = 0; i < 4; i++)
      phase_steps[i] = static_phase(i);

  logic   clock_level [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic   lock_level = 1'b0;
  logic   running = 1'b0;
  integer epoch = 0;
  realtime vco_period = 0.0;
  realtime anchor = 0.0;

  realtime input_period = 0.0;
  realtime last_input_edge = -1.0;
  integer  stable_edges = 0;
  integer  feedback_edges = 0;

  wire held = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

  // Check the operating ranges of the ECP5 PLL
  task automatic check_ranges(input realtime period);
    real input_mhz, pfd_mhz, vco_mhz;
    input_mhz = 1.0e6 / period;
    pfd_mhz = input_mhz / CLKI_DIV;
    vco_mhz = 1.0e6 / vco_period;
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0) begin
      error_count++;
      $error("[%0t] %m: phase detector at %.3f MHz, outside 3.125 to 400 MHz", $realtime, pfd_mhz);
    end
    if (vco_mhz < 400.0 || vco_mhz > 800.0) begin
      error_count++;
      $error("[%0t] %m: VCO at %.3f MHz, outside 400 to 800 MHz", $realtime, vco_mhz);
    end
    for (int i = 0; i < 4; i++)
      if (output_enabled(i) && (vco_mhz / divider(i) < 3.125 || vco_mhz / divider(i) > 400.0)) begin
        error_count++;
        $error("[%0t] %m: output %0d at %.3f MHz, outside 3.125 to 400 MHz", $realtime, i,
               vco_mhz / divider(i));
      end
  endtask

  // Track the reference clock
  always @(posedge CLKI or posedge held) begin
    if (held) begin
      running = 1'b0;
      lock_level = 1'b0;
      stable_edges = 0;
      feedback_edges = 0;
      last_input_edge = -1.0;
      epoch++;
    end else begin
      realtime now, period;
      now = $realtime;
      if (last_input_edge >= 0.0) begin
        period = now - last_input_edge;
        if (input_period > 0.0 && period > input_period * 0.995 && period < input_period * 1.005)
          stable_edges++;
        else begin
          if (lock_level)
            $display("[%0t] %m: input period moved to %.1f ps, lock lost", $realtime, period);
          input_period = period;
          stable_edges = 0;
          lock_level = 1'b0;
        end
      end
      last_input_edge = now;

      // Anchor the VCO so that the feedback output rises with the reference
      if (!running && stable_edges == START_EDGES) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * divider(FEEDBACK_OUTPUT));
        anchor = now - phase_steps[FEEDBACK_OUTPUT] * vco_period / 8.0;
        check_ranges(input_period);
        epoch++;
        running = 1'b1;
      end else if (running && stable_edges == 0) begin
        running = 1'b0;
        epoch++;
      end

      if (running && !lock_level && stable_edges >= lock_cycles) begin
        if (EXTERNAL_FEEDBACK && feedback_edges == 0) begin
          if (stable_edges == lock_cycles) begin
            error_count++;
            $error("[%0t] %m: FEEDBK_PATH %s but CLKFB never toggled, no lock", $realtime, FEEDBK_PATH);
          end
        end else begin
          lock_level = 1'b1;
          $display("[%0t] %m: locked, VCO %.3f MHz", $realtime, 1.0e6 / vco_period);
        end
      end
    end
  end

  always @(posedge CLKFB)
    if (running)
      feedback_edges++;

  // Lose lock when the reference stops
  always @(posedge clock_level[FEEDBACK_OUTPUT])
    if (lock_level && $realtime - last_input_edge > 4.0 * input_period) begin
      lock_level = 1'b0;
      stable_edges = 0;
      $display("[%0t] %m: reference stopped, lock lost", $realtime);
    end

  // Step one output by an eighth of a VCO period on each PHASESTEP pulse
  always @(negedge PHASESTEP)
    if (DPHASE_SOURCE == "ENABLED") begin
      integer index;
      case ({PHASESEL1, PHASESEL0})
        2'b00: index = 1;
        2'b01: index = 2;
        2'b10: index = 3;
        default: index = 0;
      endcase
      phase_steps[index] = phase_steps[index] + (PHASEDIR ? -1 : 1);
    end

  // Generate one output from the anchored VCO
  task automatic run_output(input integer index);
    forever begin
      integer  my_epoch;
      realtime period, rise, fall;
      longint  count;
      wait (running);
      my_epoch = epoch;
      period = vco_period * divider(index);
      count = longint'(($realtime - anchor - phase_steps[index] * vco_period / 8.0) / period) - 1;
      while (running && epoch == my_epoch) begin
        rise = anchor + phase_steps[index] * vco_period / 8.0 + count * period;
        fall = rise + period / 2.0;
        if (rise < $realtime) begin
          count++;
          continue;
        end
        #(rise - $realtime);
        if (!running || epoch != my_epoch)
          break;
        clock_level[index] = output_enabled(index);
        if (fall > $realtime)
          #(fall - $realtime);
        clock_level[index] = 1'b0;
        count++;
      end
      clock_level[index] = 1'b0;
    end
  endtask

  initial run_output(0);
  initial run_output(1);
  initial run_output(2);
  initial run_output(3);

  // Drive LOCK a sixteenth of a VCO period after the decision, halfway between two phase steps.
  // The decision falls on an output edge, and a flop on that edge could take it in either cycle,
  // so two simulations of one design would run a cycle apart.
  logic lock_pin = 1'b0;

`ifdef VERILATOR
  always @(lock_level) begin
    fork
      automatic logic value = lock_level;
      automatic realtime delay_ps = vco_period / 16.0;
      begin
        #(delay_ps);
        lock_pin = value;
      end
    join_none
  end
`else
  always @(lock_level)
    lock_pin <= #(vco_period / 16.0) lock_level;
`endif

  assign CLKOP    = clock_level[0];
  assign CLKOS    = clock_level[1];
  assign CLKOS2   = clock_level[2];
  assign CLKOS3   = clock_level[3];
  assign LOCK     = lock_pin;
  assign INTLOCK  = lock_pin;
  assign REFCLK   = CLKI;
  assign CLKINTFB = clock_level[FEEDBACK_OUTPUT];

endmodule
