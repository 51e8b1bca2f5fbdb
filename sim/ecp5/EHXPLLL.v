// ECP5 EHXPLLL behavioural model for simulation
`timescale 1ns/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    /* verilator lint_off UNUSEDPARAM */
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    /* verilator lint_on UNUSEDPARAM */
    // Simulation only: time from a steady CLKI to LOCK
    parameter real LOCK_NS = 2000.0
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // The feedback output is aligned to CLKI and every output runs at
    // CLKI * CLKFB_DIV * (feedback divider) / (CLKI_DIV * own divider).
    // An output lags the feedback output by its CPHASE + FPHASE / 8 minus
    // that of the feedback output, in VCO periods. With DPHASE_SOURCE
    // enabled, a falling edge of PHASESTEP moves the output that PHASESEL
    // names (0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by an eighth of a VCO
    // period, later for PHASEDIR 0 and earlier for 1, and a falling edge of
    // PHASELOADREG returns every output to its static phase. Standby and the
    // trim delays are not modelled.
    localparam integer FEEDBACK_DIV =
        FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
        FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
        FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
    localparam real FEEDBACK_PHASE =
        FEEDBK_PATH == "CLKOS"  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
        FEEDBK_PATH == "CLKOS2" ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
        FEEDBK_PATH == "CLKOS3" ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                  CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
    localparam integer FEEDBACK_OUTPUT =
        FEEDBK_PATH == "CLKOS"  ? 0 :
        FEEDBK_PATH == "CLKOS2" ? 1 :
        FEEDBK_PATH == "CLKOS3" ? 2 : 3;

    wire reset = RST === 1'b1 || STDBY === 1'b1;

    // lock and loss of lock
    reg     running = 1'b0;
    reg     locked = 1'b0;
    real    start_time = 0.0;
    integer generation = 0;

    // input period, measured edge to edge
    real    input_period = 0.0;
    real    last_edge = -1.0;
    integer steady_edges = 0;
    integer edge_count = 0;

    always @(posedge CLKI) begin
        real period;
        edge_count = edge_count + 1;
        if (last_edge >= 0.0) begin
            period = $realtime - last_edge;
            if (input_period > 0.0 && period > input_period * 0.995 && period < input_period * 1.005) begin
                steady_edges = steady_edges + 1;
            end else begin
                steady_edges = 0;
                running = 1'b0;
            end
            input_period = period;
        end
        last_edge = $realtime;
    end

    // lock
    always @(posedge CLKI)
        if (!running && !reset && steady_edges >= 8) begin
            running    = 1'b1;
            start_time = $realtime;
            generation = generation + 1;
        end

    real    watchdog_drop = -1.0;

    initial forever begin : watchdog
        integer seen;
        seen = edge_count;
        #(input_period > 0.0 ? 4.0 * input_period : 100.0);
        if (edge_count == seen || reset) begin
            running = 1'b0;
            steady_edges = 0;
            watchdog_drop = $realtime;
            if (edge_count == seen)
                last_edge = -1.0;
        end
    end

    always @(posedge reset) begin
        running = 1'b0;
        steady_edges = 0;
    end

    // LOCK is checked every 1 ns from the time it rises and falls at the first check
    // that finds the PLL stopped. The timer sleeps until the loss and then waits for
    // that check, since a wake-up every nanosecond costs a simulator time slot. A
    // loss exactly at a check is seen by it when the watchdog made it, because the
    // watchdog's delay started earlier, and by the next one when a CLKI edge or RST
    // made it.
    real    lock_time;
    real    since_ps;
    real    checks;

    initial forever begin : lock_timer
        integer started;
        locked = 1'b0;
        wait (running);
        started = generation;
        #(LOCK_NS);
        if (running && generation == started) begin
            locked = 1'b1;
            lock_time = $realtime;
            wait (!(running && generation == started));
            since_ps = $floor(($realtime - lock_time) * 1000.0 + 0.5);
            checks = $floor((since_ps + 999.0) / 1000.0);
            if (since_ps == checks * 1000.0 && watchdog_drop != $realtime)
                checks = checks + 1.0;
            if (checks * 1000.0 > since_ps)
                #((checks * 1000.0 - since_ps) / 1000.0);
        end
    end

    // dynamic phase, in eighths of a VCO period, by PHASESEL number
    integer shift [0:3];
    reg     step_last = 1'b0;
    reg     load_last = 1'b0;

    initial begin
        shift[0] = 0; shift[1] = 0; shift[2] = 0; shift[3] = 0;
    end

    always @(PHASESTEP) begin
        if (DPHASE_SOURCE == "ENABLED" && step_last === 1'b1 && PHASESTEP === 1'b0)
            shift[{PHASESEL1, PHASESEL0}] = shift[{PHASESEL1, PHASESEL0}] + (PHASEDIR === 1'b1 ? -1 : 1);
        step_last = PHASESTEP;
    end

    always @(PHASELOADREG) begin
        if (DPHASE_SOURCE == "ENABLED" && load_last === 1'b1 && PHASELOADREG === 1'b0) begin
            shift[0] = 0; shift[1] = 0; shift[2] = 0; shift[3] = 0;
        end
        load_last = PHASELOADREG;
    end

    always @(posedge running) begin
        shift[0] = 0; shift[1] = 0; shift[2] = 0; shift[3] = 0;
    end

    // outputs
    function real vco_period(input dummy);
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
    endfunction

    function real lag(input integer div, input integer cphase, input integer fphase, input integer output_number);
        real offset;
        begin
            offset = (cphase + (fphase + shift[output_number] - shift[FEEDBACK_OUTPUT]) / 8.0 - FEEDBACK_PHASE)
                     * vco_period(1'b0);
            while (offset < 0.0)
                offset = offset + div * vco_period(1'b0);
            lag = offset;
        end
    endfunction

    // Every CLKI_DIV-th CLKI edge is a phase-detector edge. The outputs are
    // re-anchored there, so they follow CLKI in phase as a real PLL does and
    // do not drift by the simulator's rounding of their half period.
    real    anchor = 0.0;
    real    pfd_period = 0.0;
    integer divide_count = 0;

    always @(posedge CLKI)
        if (running) begin
            divide_count = divide_count + 1;
            if (divide_count >= CLKI_DIV) begin
                divide_count = 0;
                if ($realtime > anchor)
                    pfd_period = $realtime - anchor;
                anchor = $realtime;
            end
        end

    always @(posedge running) begin
        anchor       = start_time;
        pfd_period   = 0.0;
        divide_count = 0;
    end

    function real output_half(input integer div);
        real vco;
        begin
            vco = pfd_period > 0.0 ? pfd_period / (CLKFB_DIV * FEEDBACK_DIV) : vco_period(1'b0);
            output_half = div * vco / 2.0;
        end
    endfunction

    function integer next_index(input real base, input real half);
        next_index = $rtoi($floor(($realtime - base) / half + 0.5)) + 1;
    endfunction

    reg op = 1'b0;

    always begin : clkop_out
        integer mine;
        integer index;
        real    half;
        real    base;
        wait (running);
        mine = generation;
        while (running && generation == mine) begin
            half  = output_half(CLKOP_DIV);
            base  = anchor + lag(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 3);
            index = next_index(base, half);
            #(base + index * half - $realtime);
            op = (index % 2) == 0;
        end
        op = 1'b0;
    end

    reg os = 1'b0;

    always begin : clkos_out
        integer mine;
        integer index;
        real    half;
        real    base;
        wait (running);
        mine = generation;
        while (running && generation == mine) begin
            half  = output_half(CLKOS_DIV);
            base  = anchor + lag(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 0);
            index = next_index(base, half);
            #(base + index * half - $realtime);
            os = (index % 2) == 0;
        end
        os = 1'b0;
    end

    reg os2 = 1'b0;

    always begin : clkos2_out
        integer mine;
        integer index;
        real    half;
        real    base;
        wait (running);
        mine = generation;
        while (running && generation == mine) begin
            half  = output_half(CLKOS2_DIV);
            base  = anchor + lag(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 1);
            index = next_index(base, half);
            #(base + index * half - $realtime);
            os2 = (index % 2) == 0;
        end
        os2 = 1'b0;
    end

    reg os3 = 1'b0;

    always begin : clkos3_out
        integer mine;
        integer index;
        real    half;
        real    base;
        wait (running);
        mine = generation;
        while (running && generation == mine) begin
            half  = output_half(CLKOS3_DIV);
            base  = anchor + lag(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 2);
            index = next_index(base, half);
            #(base + index * half - $realtime);
            os3 = (index % 2) == 0;
        end
        os3 = 1'b0;
    end

    // An open enable counts as enabled.
    assign CLKOP    = op  & (CLKOP_ENABLE  != "DISABLED") & (ENCLKOP  !== 1'b0);
    assign CLKOS    = os  & (CLKOS_ENABLE  == "ENABLED")  & (ENCLKOS  !== 1'b0);
    assign CLKOS2   = os2 & (CLKOS2_ENABLE == "ENABLED")  & (ENCLKOS2 !== 1'b0);
    assign CLKOS3   = os3 & (CLKOS3_ENABLE == "ENABLED")  & (ENCLKOS3 !== 1'b0);
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = op;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHEXPAND */
