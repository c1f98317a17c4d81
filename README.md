# Gomphrena-EC

Gomphrena-EC is the four-line echo-canceling, decimating receive front end of the MGfast full-duplex test chip, in ASAP7 at 1,059.84 MHz. Each line cancels the echo of its own transmit signal from 12-bit ADC samples and decimates the residual by four to a 16-bit output, and a block-LMS engine shared by the four lines adapts the echo coefficients from those outputs. It is built as four copies of a hardened line partition (`ec_line`) under a top level (`gomphrena_ec`) with the engine, a register port and twelve SRAM macros.

<img src="runs/gomphrena_ec_routed_r12.png" width="480" alt="gomphrena_ec routed (run r12), placement coloured by unit">

*`gomphrena_ec` routed, final database of run r12: the four `ec_line` partitions (green) over the band that holds the SRAMs (blue), the LMS engine (yellow), the captures (cyan), the relays (magenta), the register block (dark magenta), the port registers (dark green) and the divider and reset (red), with the south and west pins and a 50 um ruler.*

Both levels are signed off in both modes (`func`, `shift`) on the specified partition outline. The partition `ec_line` gives SIGNOFF PASS on 58.320 x 116.640 um at 58.0% routed utilization, its die goal of 6,900 um2 met (28 checks, [r11](runs/r11_partition_outline.rst)). The top `gomphrena_ec`, rebuilt on that partition, gives SIGNOFF PASS (30 checks, [r12](runs/r12_top_rebuilt.rst)). Nothing stands in `signoff/pending`. The top's clock step now moves the leaf buffers that sat far from their flops, clocks each SRAM three tree levels early and stitches the scan chains again in the order of the built tree, so its final database comes from the flow with one ECO that only buffers the port inputs short of hold in scan shift, read as sign-off reads them. Our own checks pass on the final databases, the divider simulation on the final netlists among them. The figures below name the run that made each one; r13, the clean-checkout run of release 1.0 (commit `c8982a9`), gave every figure of r11 and r12 again (see Release 1.0).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,059.84 MHz (`clk_os`), /2, /4 | met at both levels: setup +47.6 ps in the partition, +42.4 ps at the top (sign-off, SS 0.63 V 100 C, 5% OCV, extracted) | r11, r12 |
| Placed timing | within about 5% of each period (`clk_os` no worse than -47 ps) | partition +64.6 ps (slow corner, ideal clocks); top +21.6 ps at global route | r11, r12 |
| Hold, every mode and corner | no negative slack | partition +10.1 ps; top +15.5 ps in function, +9.2 ps in shift (FF) | r11, r12 |
| Flat timing across the hierarchy | no negative slack | setup +31.1 ps (SS), hold +12.1 ps func and +9.1 ps shift (FF) (`make check-flat`) | r12 |
| Insertion delay | 600 ps, 715 ps through a divider | 478.0 ps, 486.3 ps through a divider, flat at the slow corner | r12 |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | 38.1 ps in a partition, 67.9 ps across the hierarchy (flat, slow corner, worst mode) | r12 |
| Clock slew | 60 ps at the typical corner (sign-off) | partition 17.9 ps; top 41.6 ps | r11, r12 |
| SLVT share | at most 35% of cells | 0.4% in the partition, 0.4% at the top (`make check-slvt`) | r11, r12 |
| Static IR drop | 2% per rail (0.8% partition, 1.2% top) | partition 0.111%, top 1.073% (worst rail, VSS); both levels added 1.122% VDD, 1.184% VSS (`make check-ir`) | r11, r12 |
| Power | not bounded | partition 11.46 mW; top 105.3 mW on the workload run, partitions included (typical corner; SRAM power from the limits' estimates) | r11, r12 |
| Shadow coefficients loaded | within TAPS/2 + 6 = 26 clk_h cycles | 3 clk_h cycles (`make check-latency`) | r12 |
| Errors captured | within 5 clk_q cycles | 2 clk_q cycles (`make check-latency`) | r12 |
| Throughput | at most 20 clk_os cycles per output of a line | 20 (`bench_os_cycles_per_output`) | r11, r12 |
| Dividers in phase | within 4 clk_os cycles of `div_sync` | in phase on edge s+4 after `div_sync` in the 4 runs from random starts, and from the load edge after `rst_n` in the 4 runs that reset mid-traffic, on the final netlists (`make check-divider`) | r12 |
| Partition size | 27,500 instances at the chosen size, ceiling 55,000 | 26,477 cells after synthesis at 8 MACs, 27,515 in the final netlist | r11 |
| Top size | planned 19,104 cells (measured at synthesis, see the specification), ceiling 28,000 | 19,104 cells after synthesis, 24,687 in the final netlist | r12 |
| Partition outline | 2:1 tall, 58% utilization, die at most 6,900 um2 | 58.320 x 116.640 um (6,802.4 um2), 58.0% routed | r11 |
| Top outline | partitions in a row, channels at most 12 um | 269.568 x 170.640 um, 8 um channels, 71.8% | r12 |

`MACS_PER_LINE` is 8, set from the first synthesis count ([r01](runs/r01_first_synthesis.rst)).

## Release 1.0

Release 1.0 is commit `c8982a9` ("README and integration notes from r11 and r12"). Its run is [r13](runs/r13_release_1_0.rst): `make release` on a clean clone of that commit with an empty `build/`, then `make handoff` in the same clone. It took 121 minutes on the 15-core design machine and gave SIGNOFF PASS at both levels with the release bars (`ec_line` 29 checks, `gomphrena_ec` 31, `record` among them), and every one of our checks passed, the divider simulation on the final netlists among them. Every figure of both sign-off reports and of our checks equals that of r11 and r12; the record lists the checksums of the release's databases and views. The hand-off views (`build/handoff/ec_line`, `build/handoff/gomphrena_ec`) are build results: `make release` and then `make handoff` on commit `c8982a9` make them again. The commits after `c8982a9` change records and documents only: a trial change of the ECO after the release was reverted ([r14](runs/r14_eco_clock_wires.rst)), so the flow, constraints and RTL on main are release 1.0's. The open items below are open in release 1.0.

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
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits, kept unchanged; open misses would be listed in `pending`; none are open, so the file is absent |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the run table, run records, layout pictures and `signoff.csv` |

## Open items

- Shift hold at the fast corner is +9.2 ps at the top's port inputs in sign-off, against +15.5 ps in function, and +9.1 ps in the flat run (`scan_in[0]` into line 0's first chain flop). The cause is the ECO's routing, which routes the clock nets again with the rest and so moves the top's clock latencies by several ps either way: in release 1.0 it rewired 312 of the 612 clock nets, the port registers' clock came 5.1 ps later and the partitions' about 5 ps earlier ([r14](runs/r14_eco_clock_wires.rst)). A trial that kept the clock nets' wires gave +11.5 ps in sign-off but +3.8 ps in the flat run, and flat setup fell from +31.1 to +23.2 ps, since the partitions' clock went back to the base flow's; it was reverted. An ECO that routes only the nets it changes was not tried.
- The top's sign-off reads hold into a partition through the partition's Liberty view about 10 to 12 ps better than the flat run reads the same path (+18.8 against +9.1 ps on `scan_in[0]` in r13): the views are written without on-chip variation (r14). `make check-flat` holds those paths to no negative slack; sign-off's top run alone would not show them.
- The flow's repair still puts about 4,100 hold buffers into the top (5,725 before r12). Most sit on scan hops inside one clock leaf, which the 25 ps hold margin buffers once each.
- The top's worst setup path is a partition's scan output in function (+42.4 ps), which crosses the band to the south pins. About 6 ps of that margin came from the ECO's rewiring of the partitions' clock (r14): the base flow's database read +36.0 ps.
- Mutant survivors and their analysis are in the verification plan. Those left are argued equivalent there, or are a timing fault that `make check-divider` catches.
- Weaknesses seen here: the flat check reads shift hold from the top's own registers with the scan enable held on the scan flops rather than at the port, so it does not stand in for sign-off there. The ECO's clock gate fix depends on the kit's exact arc text (it stops if it finds none). The flow's stage stamps cover project files only, so a change of the kit's files redoes nothing. The partition's placed-stage floor in our floorplan check rests on the growth measured in one run (r05).
