// Lint waivers
`verilator_config

// Kit models
// The fakerams and the clock-gate cell come from the ASAP7 kit through
// scripts/sim_models.sh, so their own style is not the project's to fix.
lint_off -rule DECLFILENAME -file "*seq_cells.v"
lint_off -rule BLKSEQ -file "*seq_cells.v"
lint_off -rule UNDRIVEN -file "*seq_cells.v" -match "*'notifier'*"
lint_off -rule UNUSEDSIGNAL -file "*seq_cells.v" -match "*'adacond*"
lint_off -rule UNUSEDSIGNAL -file "*fakeram_256x*.v" -match "*'notifier'*"

// Scan inputs
// The flow stitches the chains after synthesis, so in the RTL the slice's
// scan_in and the top's cfg_clk chain input (scan_in[8]) have no load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_slice.sv" -match "*'scan_in'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_top.sv" -match "*'scan_in'[8]"

// Fold controls
// Only the two-step fold (FOLD_WIDTH = 32) has registers, so at 64 its
// clock, reset, scan enable and step controls have no load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_fold.sv" -match "*'clk'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_fold.sv" -match "*'reset_n'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_fold.sv" -match "*'scan_en'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_fold.sv" -match "*'fold_active'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mtr_fold.sv" -match "*'fold_accept'"

// Assertion guard
// reset_seen starts at zero in simulation only and has no load outside the
// sweep's assertions.
lint_off -rule PROCASSINIT -file "*rtl/mtr_sweep.sv" -match "*'reset_seen'"

// Gated mask registers
// Each of the eight mask groups has its own clock gate, so one vector is
// written from eight clocked blocks.
lint_off -rule MULTIDRIVEN -file "*rtl/mtr_reach_intake.sv" -match "*'mtr_top.u_reach_intake.mask_q'"
