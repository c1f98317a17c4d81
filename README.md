# Gomphrena-EC

Gomphrena-EC is the four-line echo-canceling, decimating receive front end of the MGfast full-duplex test chip, in ASAP7 at 1,059.84 MHz. Each line cancels the echo of its own transmit signal from 12-bit ADC samples and decimates the residual by four to a 16-bit output, and a block-LMS engine shared by the four lines adapts the echo coefficients from those outputs. It is built as four copies of a hardened line partition (`ec_line`) under a top level (`gomphrena_ec`) with the engine, a register port and twelve SRAM macros.

<img src="runs/gomphrena_ec_routed_r15.png" width="480" alt="gomphrena_ec routed (run r15), placement coloured by unit">

*`gomphrena_ec` routed, final database of run r15: the four `ec_line` partitions (green) over the band that holds the SRAMs (blue), the LMS engine (yellow), the captures (cyan), the relays (magenta), the register block (dark magenta), the port registers (dark green) and the divider and reset (red), with the south and west pins and a 50 um ruler.*

Both levels are signed off in both modes (`func`, `shift`) on the specified partition outline. The partition `ec_line` gives SIGNOFF PASS on 58.320 x 116.640 um at 58.0% routed utilization, its die goal of 6,900 um2 met ([r11](runs/r11_partition_outline.rst)). The top `gomphrena_ec`, rebuilt on views whose output arcs were mended and finished by an ECO that routes only its own nets, gives SIGNOFF PASS with the release bars in the latest run ([r18](runs/r18_release_views.rst): setup +67.7 ps, hold +6.4 ps in shift, 25,138 placed cells). Our own checks pass on its databases up to `check-flat`. `check-views` still finds the top's hand-off views up to 3.6 ps optimistic on a few port paths and stands in `signoff/pending` (see Open items); `check-ir`, the floorplan check on the final databases and the hand-off follow it in `make release` and did not run in r18. The table below gives the figures of r15 except where it names another run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,059.84 MHz (`clk_os`), /2, /4 | met at both levels: setup +47.6 ps in the partition, +67.7 ps at the top (sign-off, SS 0.63 V 100 C, 5% OCV, extracted) | r11, r18 |
| Placed timing | within about 5% of each period (`clk_os` no worse than -47 ps) | partition +64.6 ps (slow corner, ideal clocks); top +21.6 ps at global route | r11, r12 |
| Hold, every mode and corner | no negative slack | partition +10.1 ps; top +6.4 ps (shift, FF) | r11, r18 |
| Flat timing across the hierarchy | no negative slack | setup +47.6 ps (SS), hold +12.1 ps func and +10.2 ps shift (FF) (`make check-flat`) | r15 |
| Insertion delay | 600 ps, 715 ps through a divider | 485.5 ps, 498.4 ps through a divider, flat at the slow corner | r15 |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | 38.1 ps in a partition, 68.2 ps across the hierarchy (flat, slow corner, worst mode) | r15 |
| Clock slew | 60 ps at the typical corner (sign-off) | partition 17.9 ps; top 34.5 ps | r11, r15 |
| SLVT share | at most 35% of cells | 0.4% in the partition, 0.4% at the top (`make check-slvt`) | r11, r12 |
| Static IR drop | 2% per rail (0.8% partition, 1.2% top) | partition 0.111%, top 1.073% (worst rail, VSS); both levels added 1.122% VDD, 1.184% VSS (`make check-ir`) | r11, r12 |
| Power | not bounded | partition 11.46 mW; top 105.4 mW on the workload run, partitions included (typical corner; SRAM power from the limits' estimates) | r11, r15 |
| Shadow coefficients loaded | within TAPS/2 + 6 = 26 clk_h cycles | 3 clk_h cycles (`make check-latency`) | r12 |
| Errors captured | within 5 clk_q cycles | 2 clk_q cycles (`make check-latency`) | r12 |
| Throughput | at most 20 clk_os cycles per output of a line | 20 (`bench_os_cycles_per_output`) | r11, r12 |
| Dividers in phase | within 4 clk_os cycles of `div_sync` | in phase on edge s+4 after `div_sync` in the 4 runs from random starts, and from the load edge after `rst_n` in the 4 runs that reset mid-traffic, on the final netlists (`make check-divider`) | r12 |
| Partition size | 27,500 instances at the chosen size, ceiling 55,000 | 26,477 cells after synthesis at 8 MACs, 27,515 in the final netlist | r11 |
| Top size | planned 19,104 cells (measured at synthesis, see the specification), ceiling 28,000 | 19,104 cells after synthesis, 24,687 in the final netlist | r12 |
| Partition outline | 2:1 tall, 58% utilization, die at most 6,900 um2 | 58.320 x 116.640 um (6,802.4 um2), 58.0% routed | r11 |
| Top outline | partitions in a row, channels at most 12 um | 269.568 x 170.640 um, 8 um channels, 71.8% | r12 |

`MACS_PER_LINE` is 8, set from the first synthesis count ([r01](runs/r01_first_synthesis.rst)).

## Release 1.1

Release 1.1 changes how the block's boundary timing is obtained, and rebuilds the top on it. The RTL, the outline, the limits and the partition's database are release 1.0's.

- The Liberty views of both levels now carry the specification's on-chip variation on their setup and hold arcs, as tables over the input transition, are characterised at the clock slew each level's pin sees, and take their clock-to-output arcs from the view session's own arrival (early at the fast corner). Each level has views for `func` and `shift` at three corners. OpenSTA's model writer drops every derate, so release 1.0's views read hold into the partitions 10 to 12 ps and setup up to 59 ps better than the flat run ([r15](runs/r15_views_and_eco.rst)).
- `make check-views` reads the worst flat paths across each boundary again through the views and fails where a view is more than 2 ps optimistic.
- The top's ECO routes only the nets it edits and holds every other net's wiring, the clock tree's included; it compares the wiring net by net before and after. The clock step moves stray flops to a nearer leaf, since the ECO no longer moves clock cells.
- `make handoff` lists date-free checksums of every hand-off file and both final databases in `build/handoff/SHA256SUMS`.

The top rebuilt through the new views ([r15](runs/r15_views_and_eco.rst)) kept every margin of release 1.0 and widened most: sign-off setup +76.1 ps (1.0: +42.4), shift hold at the ports +12.5 ps (+9.2), flat setup +47.6 ps (+31.1), flat hold +12.1 ps in function (+12.1) and +10.2 ps in shift (+9.1). Its ECO added 55 hold buffers and rewired their 110 nets and no other; no clock net changed.

The release run of commit `00d06d7` is [r16](runs/r16_release_1_1.rst). It gave SIGNOFF PASS at both levels with the release bars (the top's `record` against r15 among them), and the final databases have the same checksums as r15's (the partition's as release 1.0's). Our checks up to `check-flat` passed; `check-views` fails on these databases (see Open items), so release 1.1 is not complete, and release 1.0 remains the last complete release.

Release 1.0 is commit `c8982a9`, run [r13](runs/r13_release_1_0.rst). It is built again with `git checkout c8982a9`, then `make release` and `make handoff` in a clean clone with an empty `build/`.

## RTL freeze

The RTL is frozen at commit `d8c2c64` ("RTL checks start at the first reset"). Its last two changes were check-only: the assertions of the top's RTL wait for the first reset, which the gate-level runs from random starts called for. From that commit on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. Coverage runs in CI.

## Use

The tools this project needs are the ones on the ASAP7 design machine: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy (and pytest, which `.ci/run` installs).

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: the locked limits, the model's tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, `ec_line` through global placement with its constraint and supply checks, `signoff --early` at both levels, and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, a whole `signoff run` of each level, then our own checks |
| `make release` | `make signoff` with sign-off's release bars (`signoff run --release`: nothing may be open) |
| `make handoff` | the hand-off views of each level in `build/handoff/LEVEL`: GDS, abstract LEF, Liberty for each mode at the slow, typical and fast corners, netlist, SPEF, SDC for `func` and `shift`, and a pin table, with `build/handoff/SHA256SUMS` (dates left out of the GDS and SPEF sums) |
| `make ec_line-place`, `make gomphrena_ec-route` | the flow of one level up to a stage (synth, floorplan, place, cts, route, finish); a stage is redone when the content of its inputs changes |
| `make gomphrena_ec-eco` | the ECO on the top's routed database, in a variant of its own whose `6_final` the top's sign-off, checks and hand-off read: hold buffers in front of the port inputs and partition input pins short of hold in shift, read at the fast corner as sign-off reads it (`flow/gomphrena_ec/eco.tcl`); only the nets it edits are routed, in a scratch session where every other net is held as special wiring, and spliced back (`eco_def.py`, `eco_route.tcl`, `eco_splice.tcl`); extraction, regular-Vt twins for any port path still short (`eco_hold.tcl`), and a net-by-net comparison of the wiring before and after (`eco_compare.py`), which fails if any other net changed; it stops if a flip-flop's clock slew is over its threshold; redone when the base flow's final database or the ECO's inputs change |
| `make checks` | our own checks: divider phase on the final netlists, four-state reset, latency limits, scan shift through every chain of the final netlists, SLVT share, flat timing with insertion and skew across the hierarchy (`check-flat`), the boundary paths of the flat run read again through the Liberty views (`check-views`), the IR drops of both levels added per rail (`check-ir`), and the floorplan check on the final databases |
| `make pictures` | the layout pictures of both final databases, placement coloured by unit, in `build/pictures` |
| `make cases` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gomphrena_pkg.sv` holds `MACS_PER_LINE` |
| `tb/` | the self-checking top-level testbench and our behavioural models of the three SRAM macros |
| `model/` | the reference model, its tests and the case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/checks/` | planted faults that our own checks must catch |
| `constraints/` | SDC by level and mode (`func`, `shift`), the views' SDC by level and mode, and the constraints the top's flow builds against |
| `flow/` | flow settings and Tcl hooks by level, the pin order |
| `scripts/` | our own checks, the layout picture and the pin table |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits, kept unchanged; open misses are listed in `pending` (our `check-views`) |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the run table, run records, layout pictures and `signoff.csv` |

## Open items

- `make check-views` fails (listed in `signoff/pending`). On r18's databases, 32 of the 160 compared paths read more than 2 ps better through the views than in the flat run: the top's input ports by up to 3.6 ps for setup, and the top's outputs by 2.3 to 2.4 ps for hold in both modes; every path into and out of a partition is within 2 ps ([r18](runs/r18_release_views.rst), causes in [r17](runs/r17_views_causes.rst)). The cause is found: each view session times a clock port's net from an ideal edge through its wire, while a reader adds its own driver's delay into the pin's capacitance, so the views' clock arrives about 5 ps late at the slow corner. Leaving the ports' nets out of the session was tried and made things worse (47 paths, up to 12.1 ps), because it also drops the partition's wire behind each data pin. The fix left is to time each view arc with the mode's driving cell on the port and take off what a reader's driver adds at the pin. Until then, a chip should time the block's inputs for setup and its outputs for hold with 4 ps of margin over the views. The 30 ps by which release 1.0 and r15 read the `scan_out` ports optimistic are mended (r17): the view session set the outputs' load after a timing update, which OpenSTA did not apply to the ports' SPEF nets, and the tables were moved at the external load without the pin's own capacitance.
- The ECO leaves the clock wiring unchanged, but the clock latency at the fast corner moves by up to 2.8 ps (mean `clk_os` arrival +2.2 ps, partitions' pins +0.65 ps). The cause is coupling: the hold buffers at the converter inputs sit beside the clock port, and their new wires add 0.9 fF to the port's net, 0.75 fF to the tree's root net and 1.6 fF to `clk_h_tree` ([r17](runs/r17_views_causes.rst)). Sign-off times the ECO's own extraction, so nothing is hidden by it.
- The flow's repair puts about 4,000 hold buffers into the top (3,963 in r15). Most sit on scan hops inside one clock leaf, which the 25 ps hold margin buffers once each.
- The views' clock-to-output tables keep the model writer's slope over the output load and are moved to the session's arrival at one load (3 fF for the partition, 10 fF for the top, each plus the pin's own capacitance, as a reader looks them up). The fast views carry the early arrival, so setup read at the fast corner through them is optimistic by the early-to-late spread (under 25 ps; setup at the fast corner has over 200 ps of slack).
- Mutant survivors and their analysis are in the verification plan. Those left are argued equivalent there, or are a timing fault that `make check-divider` catches.
- Weaknesses seen here: the flat check reads shift hold from the top's own registers with the scan enable held on the scan flops rather than at the port, so it does not stand in for sign-off there. The ECO's and the shift views' clock gate fix depends on the kit's exact arc text (each stops if it finds none). The flow's stage stamps cover project files only, so a change of the kit's files redoes nothing. The partition's placed-stage floor in our floorplan check rests on the growth measured in one run (r05). The ECO's route-and-check loop needed four attempts in r15; it stops after six.
