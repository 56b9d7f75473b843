# Flow notes

These notes cover the flow from synthesis to the placed database. They are
meant to be folded into the plan and the integration notes.

## 1 Running the flow

The flow is driven by make from the repository root. Each stage writes a
database or netlist under build/flow/ and its log under build/flow/logs/.

| Target                      | Result                                                  |
|-----------------------------|---------------------------------------------------------|
| `make synth`                | build/flow/1_synth.v, reports/synth_stat.txt            |
| `make floorplan`            | build/flow/2_floorplan.odb (outline, macros, pins, taps, grid) |
| `make scan`                 | build/flow/2_scan.odb (scan flops swapped in)           |
| `make place`                | build/flow/3_place.odb (global, repair, detailed)       |
| `make reports`              | reports/3_place_timing.txt (func and mbist, slow corner) |
| `make ci-flow`              | the checks below, through placement                     |
| `make check-floorplan`      | scripts/check_floorplan.tcl on the placed database      |
| `make check-floorplan-fail` | the same check on tests/cases/floorplan_bad_macro.tcl's database, which must fail |
| `make images`               | runs/chan_placed.png and runs/chan_density.png          |
| `make signoff-early`        | `signoff run signoff/chan.toml --early build/flow/3_place.odb` |

A stage runs again only when the SHA-256 of its inputs (scripts, RTL,
constraints, the upstream stage's stamp) or its settings change. The stamps
are under build/flow/stamps/. NUM_THREADS (default 8) is part of the
settings, because the placer's result depends on it. CORE_HEIGHT overrides
the derived core height once the outline is frozen.

## 2 Outline

OpenROAD 26Q2 supports a polygon die and core: `initialize_floorplan` takes
point lists for `-die_area` and `-core_area` and builds polygon-aware rows
(IFP-1002), so no row is made in the notch. The die and core are therefore
drawn as true L shapes, with no placement blockage standing in for the
notch. tapcell and pdngen were run on this outline, and check_power_grid
passes on both supplies.

The core height H is derived at every run from the synthesized standard cell
area (LEF area) plus the macro area at 54% of the L's core area, 1.73 H^2,
rounded up to a whole pair of rows (0.54 um). The die is the core grown by
1.08 um on every side. The floorplan log prints the derivation.

## 3 Checks in ci-flow

ci-flow reads the func and mbist SDC on the placed database in two sessions
and fails on any warning while reading (a query that matches nothing), on an
unconstrained endpoint, on a register without a clock or a combinational
loop, on a macro that is not fixed, off the grid, outside the L or
overlapping another, and on an unconnected supply pin or a failed
check_power_grid. It then runs check_floorplan on the placed database and on
the bad case, which must fail.

OpenSTA's check_setup lists the reset synchronizers' first stages as
unconstrained, although the set_max_delay from the reset pin times them. The
CI check therefore asks each listed endpoint for a bounded path before it
counts as unconstrained. `signoff run --early` judges the same endpoints as
constrained.

Shift mode is not part of the unconstrained check. OpenSTA passes no rising
edge through an ICG whose SE is held at 1, so every register behind a clock
gate is untimed there in the flow, while sign-off times them.

The collar select case analysis sits on the select register's QN, which
holds the inverted select because DFFHQN and SDFH store !D. Synthesis keeps
the net u_mbist.bist_select_q, and `make ci-flow` traces it back to QN
through an odd number of inverters (flow/stages/check_select.tcl), so a
change in mapping cannot silently invert the mode.

## 4 Pictures

The OpenROAD GUI writes no image on this machine without a display
(GUI-0078 with the offscreen platform). `make images` therefore writes a DEF
and a density grid from OpenROAD, and flow/stages/images.py draws the
layout with klayout's LayoutView and the density as a plain PNG.

## 5 Open items

- Scan chains are not stitched. Every SI takes its own flop's D until the
  chains are stitched by location after global placement in the next stage,
  so the chain check in check_floorplan is skipped and says so.
- The clock tree, hold repair with scan_en free (constraints/chan_flow.sdc)
  and routing come in the next stage. Timing at placement uses ideal clocks.
- The M5 to M9 strap pitches are the platform's for M5 and M6 and 21.6 um
  for M7 to M9. They are to be set from the first IR drop run.
- pdngen reports PDN-0110 (no M4 to M5 via) where an M5 strap crosses the
  pin edge of a corner-turn bank. The other straps over the bank connect it.

## 6 Draft entries for the sign-off configuration

The modes already stand in signoff/chan.toml. The crossings could be listed
as follows, with the register names of the present RTL. The reset entry is
limited to the at-speed modes, because test_mode bypasses the reset
synchronizers in shift.

    [[crossing]]
    scheme = "synchroniser"
    from   = ["u_ring.req_q", "u_regs.ack_q", "u_mbist.core_ready_q"]
    reason = "register handshake and core-ready flag, each through a chan_sync"

    [[crossing]]
    scheme = "qualified"
    from   = ["u_ring.addr_q", "u_ring.wdata_q", "u_ring.write_q", "u_regs.rdata_q", "u_regs.error_q"]
    reason = "held stable while the request or the acknowledge that qualifies them is high"

    [[crossing]]
    scheme = "reset"
    from   = ["core_rst_n", "ring_rst_n"]
    modes  = ["func", "mbist"]
    reason = "asynchronous at the pins, synchronized by u_core_reset and u_ring_reset"

    [[crossing]]
    scheme = "other"
    from   = ["core_rst_n", "ring_rst_n"]
    modes  = ["shift"]
    reason = "test_mode drives the resets from the pins during scan"

## 7 First run on the full RTL

The run below used the RTL as committed when it started, with 8 threads.
Areas at synthesis are Liberty areas. The outline uses the cells' LEF areas,
which are about 2% larger, so check_floorplan reads 52.9% from the Liberty
figure where the floorplan stage sized the L at 53.9%.

| Figure                                  | Value                        |
|-----------------------------------------|------------------------------|
| Cells at synthesis                      | 46,873                       |
| Logic cells (buffers, clock gates, ties)| 36,572 (1,102, 149, 2)       |
| Flops                                   | 10,283                       |
| Macros                                  | 18                           |
| Core H x W                              | 121.50 x 243.00 um           |
| Notch                                   | 72.90 x 54.54 um             |
| L core area                             | 25,548.5 um2                 |
| Utilization at synthesis (LEF areas)    | 53.9%                        |
| Scan flops, synchronizer flops          | 10,273, 10                   |
| Cells after placement (taps included)   | 52,953                       |
| Placed utilization                      | 58.5%                        |
| func, setup WNS / TNS (SS, ideal clocks)| +3.6 ps / 0 ps               |
| mbist, setup WNS / TNS                  | +3.6 ps / 0 ps               |

The worst path in both modes runs inside the FFT's fourth twiddle
multiplier, from u_fft.u_twiddle4.weight_difference_q[1] to
u_fft.u_twiddle4.imaginary_part_q[21], about 830 ps of logic in one cycle.
Clock tree latency and hold buffers will take this margin.
