# Gomphrena-EC

Gomphrena-EC is the four-line echo-canceling, decimating receive front end of the MGfast full-duplex test chip, in ASAP7 at 1,059.84 MHz. Each line cancels the echo of its own transmit signal from 12-bit ADC samples and decimates the residual by four to a 16-bit output, and a block-LMS engine shared by the four lines adapts the echo coefficients from those outputs. It is built as four copies of a hardened line partition (`ec_line`) under a top level (`gomphrena_ec`) with the engine, a register port and twelve SRAM macros.

<img src="runs/gomphrena_ec_routed_r10.png" width="420" alt="gomphrena_ec routed (run r10): four partitions in a row over the band of SRAMs and top-level logic">

*`gomphrena_ec` routed, final database of run r10: the four `ec_line` partitions in a row over the band of SRAMs and top-level logic.*

Both levels are signed off in both modes (`func`, `shift`). The partition `ec_line` gives SIGNOFF PASS (28 checks pass, [r05](runs/r05_partition_signoff.rst), run again in [r07](runs/r07_top_eco.rst)), and the top `gomphrena_ec` gives SIGNOFF PASS (30 checks pass, [r08](runs/r08_top_clock_leaves.rst), run again in [r10](runs/r10_top_hold_buffers.rst)). Nothing stands in `signoff/pending`. The top's final database comes from an ECO on the routed top (`make gomphrena_ec-eco`): three clock leaf buffers moved to their flops, every signal net routed again in detail on the guides of the flow's global routing, and a regular-Vt buffer put in front of each of the 57 register inputs that ports drive with under 12 ps of hold in scan shift (r10; r08 had instead swapped 30 port buffers to regular Vt). Our own checks pass, flat timing across the hierarchy included. A clean checkout of commit `2225be0`, before r10's hold buffers, rebuilt both levels with `make release` (sign-off's release bars) and gave SIGNOFF PASS at both levels, our checks passing, with every database equal to the signed-off one ([r09](runs/r09_clean_release.rst)). `make release` on the working build of r10 gave SIGNOFF PASS at both levels with the release bars again (31 checks at the top, record and goals included). The figures below name the run that made each one; the top's come from r10, on the commit that adds it (records in [runs/](runs/README.rst)).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,059.84 MHz (`clk_os`), /2, /4 | met at both levels: setup +49.1 ps in the partition, +63.3 ps at the top (sign-off, SS 0.63 V 100 C, 5% OCV, extracted) | r05, r10 |
| Placed timing | within about 5% of each period (`clk_os` no worse than -47 ps) | partition +81.1 ps, top +72.5 ps (slow corner, ideal clocks) | r02, r06 |
| Hold, every mode and corner | no negative slack | partition +10.5 ps; top +9.7 ps in shift at FF (+1.8 ps in r08, before the hold buffers), +11.3 ps in function at FF | r05, r10 |
| Flat timing across the hierarchy | no negative slack | setup +49.1 ps (SS), hold +10.2 ps func and +10.1 ps shift (FF) (`make check-flat`) | r10 |
| Insertion delay | 600 ps, 715 ps through a divider | 487.0 ps, 501.4 ps through a divider, flat at the slow corner | r10 |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | 33.3 ps in a partition, 73.8 ps across the hierarchy (flat, slow corner, worst mode) | r10 |
| Clock slew | 60 ps at the typical corner (sign-off) | partition 23.4 ps; top 56.0 ps (73.4 ps before the leaf moves of r08) | r05, r10 |
| SLVT share | at most 35% of cells | 0.5% in the partition, 0.4% at the top (`make check-slvt`) | r05, r10 |
| Static IR drop | 2% per rail (0.8% partition, 1.2% top) | 0.115% in the partition, 1.02% at the top (VDD and VSS, static, with the partitions' own drop to be added) | r05, r10 |
| Power | not bounded | partition 11.4 mW; top 105.5 mW on the workload run, partitions included (typical corner; SRAM power from the limits' estimates) | r05, r10 |
| Shadow coefficients loaded | within TAPS/2 + 6 = 26 clk_h cycles | 3 clk_h cycles (`make check-latency`) | bench |
| Errors captured | within 5 clk_q cycles | 2 clk_q cycles (`make check-latency`) | bench |
| Throughput | at most 20 clk_os cycles per output of a line | 20 (`bench_os_cycles_per_output`) | bench |
| Dividers in phase | within 4 clk_os cycles of `div_sync` | on edge s+4 in all 8 netlist runs (`make check-divider`) | r03 netlists |
| Partition size | 27,500 instances at the chosen size, ceiling 55,000 | 26,477 cells after synthesis at 8 MACs, 27,815 placed | r05 |
| Top size | 14,000 instances, ceiling 28,000 | 19,104 cells after synthesis, 26,289 placed (over the estimate, under the ceiling) | r06, r10 |
| Partition outline | 2:1 tall, 58% utilization | 61.344 x 123.120 um, 52.4% routed | r05 |

`MACS_PER_LINE` is 8, set from the first synthesis count ([r01](runs/r01_first_synthesis.rst)).

## RTL freeze

The RTL is frozen at commit `d8c2c64` ("RTL checks start at the first reset"). Its last two changes were check-only: the assertions of the top's RTL wait for the first reset, which the gate-level runs from random starts called for. From that commit on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. Coverage runs in CI.

## Use

The tools this project needs are the ones on the ASAP7 design machine: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy (and pytest, which `.ci/run` installs).

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: the locked limits, the model's tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, `ec_line` through global placement with its constraint and supply checks, `signoff --early` at both levels, and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, the partition's views, a whole `signoff run` of each level, then our own checks |
| `make release` | `make signoff` with sign-off's release bars (`signoff run --release`: nothing may be open) |
| `make handoff` | the hand-off views of each level in `build/handoff/LEVEL`: GDS, abstract LEF, Liberty for the slow, typical and fast corners, netlist, SPEF, SDC for `func` and `shift`, and a pin table |
| `make ec_line-place`, `make gomphrena_ec-route` | the flow of one level up to a stage (synth, floorplan, place, cts, route, finish); a stage is redone when the content of its inputs changes |
| `make gomphrena_ec-eco` | the ECO on the top's routed database, in a variant of its own whose `6_final` the top's sign-off, checks and hand-off read: clock leaf buffers moved to their flops and hold buffers in front of the port inputs short of hold in shift, and every signal net routed again on its guides (`flow/gomphrena_ec/eco.tcl`), extraction (`eco_extract.tcl`), regular-Vt twins for any port path still short (`eco_hold.tcl`); redone when the base flow's final database or the ECO's inputs change |
| `make checks` | our own checks: divider phase, four-state reset, latency limits, scan shift through every chain of the final netlists, SLVT share, and flat timing with insertion and skew across the hierarchy (`check-flat`) |
| `make cases` | regenerates `tests/cases/` from the reference model |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gomphrena_pkg.sv` holds `MACS_PER_LINE` |
| `tb/` | the self-checking top-level testbench and our behavioural models of the three SRAM macros |
| `model/` | the reference model, its tests and the case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/checks/` | planted faults that our own checks must catch |
| `constraints/` | SDC by level and mode (`func`, `shift`), the views' SDC, and the constraints the top's flow builds against |
| `flow/` | flow settings and Tcl hooks by level, the pin order |
| `scripts/` | our own checks, the layout picture and the pin table |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits, kept unchanged; open misses would be listed in `pending`; none are open, so the file is absent |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the run table, run records, layout pictures and `signoff.csv` |

## Open items

- The top's clock slew was the last open sign-off item (73.4 ps against 60 at the typical corner). Three attempts missed it (r06: leaf buffers moved in the clock step; r07: an ECO routed again from a new global routing, which lost 25 ps of hold in function; r07: a faster buffer). The fourth, an ECO that moves the three leaf buffers and routes every net again on the flow's own guides, closed it at 55.4 ps (r08; 56.0 ps after the hold buffers of r10). The clock step's own rule still misses those leaves, so a rebuild from the tree needs the ECO again.
- The top is over its cell estimate of 14,000 (19,104 cells after synthesis, 26,289 placed with the tree and about 5,300 hold buffers, mostly on the SRAM inputs), though under its ceiling of 28,000. It is neither padded nor cut.
- Mutant survivors and their analysis are in the verification plan. The two stage-2 even-line reset mutants are now caught by a check of `out_data` after `rst_n` (r07); those left are argued equivalent there, or are a timing fault that `make check-divider` catches.
- Weaknesses seen here: the top's shift hold at the fast corner, +1.8 ps in r08, is +9.7 ps since the hold buffers of r10, on port inputs that the ECO's first session read just over its 12 ps threshold; that session, on the base flow's parasitics, reads them 2 to 3 ps better than sign-off. The flat check reads shift hold from the top's own registers with the scan enable held on the scan flops rather than at the port, so it does not stand in for sign-off there. The flow's stage stamps cover project files only, so a change of the kit's files redoes nothing.
