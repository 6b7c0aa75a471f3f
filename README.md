# Parsley-DTLB

Parsley-DTLB is the data address-translation unit of an application CPU core, in ASAP7 at 850 MHz,
with a 1.0 GHz grade for the processor's faster part.
It translates the addresses of two load/store pipes, two translations per cycle, through a
pre-translation table per pipe that is indexed by the base register a cycle early, a 24-entry fully
associative L1 TLB, a 2,048-entry 8-way L2 TLB with reuse-predicting replacement, and a 16-entry walk
prefetch buffer. It has about 58,300 placed cells, 840 of them spare cells, and 22 SRAM macros, and
is implemented flat as the level `parsley_dtlb`.

![Routed layout, M5 and M7 signal wires with the supply nets hidden](runs/spares/routed_small.png)

## Status

**Release 1.2 is made at commit 935e3fd.** It adds a fourth configuration, the 1.0 GHz grade
`parsley_dtlb_1ghz`: the base RTL built again for clk at 1.0 ns in the released outline, with the
same ports, registers, cycle behaviour and ID and every pin at its released place, in a layout of
its own ([runs/grade.rst](runs/grade.rst), specification section 16). One `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of that commit, with an empty `HOME`, built the four
configurations to GDS, ran the own checks and the views of each (all passed) and gave `SIGNOFF PASS`
for all four, in 3 h 14 min ([runs/release-1.2.rst](runs/release-1.2.rst), excerpts in
[runs/release-1.2/signoff-excerpts.txt](runs/release-1.2/signoff-excerpts.txt)). The figures below
come from that run. Later commits change documents and run records only; no build input changed.

- Base revision (level `parsley_dtlb`, 850 MHz), with 56 clusters of spare cells:
  `SIGNOFF PASS parsley_dtlb: 28 passed`, setup +133.3 ps at SS, hold +12.3 ps at FF, the layout
  of release 1.1 byte for byte.
- ECO revision (hardware dirty-state update, CTRL bit 3, `parsley_dtlb_eco`), rebuilt on that base
  by `make eco`: `SIGNOFF PASS parsley_dtlb_eco: 29 passed`, setup +44.2 ps, hold +13.0 ps.
- Metal revision (PTT store bypass, CTRL bit 4, ID 0x5044_0002, `parsley_dtlb_metal`), made on
  spare cells of the ECO layout in metal alone: `SIGNOFF PASS parsley_dtlb_metal: 29 passed`,
  setup +44.2 ps, hold +12.5 ps, no cell added, removed, moved or resized.
- 1.0 GHz grade (`parsley_dtlb_1ghz`, level `parsley_dtlb`), built by `make grade` with the base's
  scripts, the grade's constraint entries, its pins copied from the base's routed DEF and a slew
  repair of the scan-enable tree: `SIGNOFF PASS parsley_dtlb_1ghz: 29 passed`, setup +69.7 ps at SS,
  hold +9.3 ps at FF, 84.1 mW at 1.0 GHz, pins, pin order and outline unchanged against the base
  (`[frozen]`), PTT and L1 hit paths at least +100.3 ps. No RTL patch was needed.
- The constraints of both clock grades share one body per mode, with an entry file per grade; the
  base's DEFs are those of release 1.1 byte for byte, and the views check compares each view's
  clock periods and delay bounds with its limits.
- [signoff/pending](signoff/pending) holds one row of the project's own, the grade's global-route
  overflow.

Releases 1.0 (commit 421a688, [runs/release-1.0.rst](runs/release-1.0.rst)) and 1.1 (commit
2421143, [runs/release-1.1.rst](runs/release-1.1.rst)) stay buildable from their commits.

Open:

- Global routing of the grade ends with 1 track of overflow on 1 M6 edge over the south row of L2
  data macros, against a target of none; three routing trials with reasons left 1 track each
  ([runs/grade.rst](runs/grade.rst), section 4). Detailed routing clears it. The base's global
  routing ends with 2 tracks on single edges, as in release 1.1.
- The grade's hold at FF is +9.3 ps (base +12.3 ps), on the east lookup inputs' PC hash; the views'
  port timing report reads those inputs 4.5 ps lower than sign-off, which was not traced
  ([doc/integration.rst](doc/integration.rst), section 12).
- Mutant 28 survives in the base's and the grade's check (29 of 30) and mutants 92 and 105 in
  their control set (18 of 20); the ECO and metal revisions' checks catch 30 of 30 and 18 of 20
  (survivors 92 and 110), with reasons in [tb/README.rst](tb/README.rst), sections 7 and 9.
- The bench's reference model does not check that a lookup forced to a PTT miss never refills
  (interface, section 4.4); it accepts either. The bench is held for this release, so this stays
  open.
- Figures that rest on the kit's typical-only SRAM views are estimates
  ([doc/integration.rst](doc/integration.rst), section 10).
- CI (`make ci`) runs the four configurations' checks side by side with the layout steps, each on
  three cores. A run on a clean clone of commit a26941e with an empty `HOME` passed all 8 steps in
44 min, against an aim of 20: the metal revision's bench build,
  whose one C++ file of the testbench model compiles for about 40 minutes on a single core, sets
  that time, and no check was dropped.
- `make signoff` runs at most three sign-off runs at once; on this machine (47 GB) more were
  stopped by the out-of-memory killer (runs/release-1.1.rst, section 4).

## Targets and results

The following table gives the targets of the specification against the results of the four
configurations of release 1.2 (clean clone of commit 935e3fd, runs/release-1.2.rst), at SS 0.63 V
100 C for setup and FF for hold, with extracted parasitics and 5% OCV. The base, ECO and metal
layouts are those of release 1.1 byte for byte. The grade's targets are the base's with clk and the
crossing bound at 1.0 ns and its macro power scaled by 1000/850. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Base | ECO | Metal | 1.0 GHz grade | Source |
|---|---|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS; grade 1.0 GHz (1.0 ns) | setup +133.3 ps (func), +496.6 ps (shift) | +44.2 ps, +491.1 ps | +44.2 ps, +388.0 ps | +69.7 ps, +425.8 ps | sign-off `slack` |
| Hold | met at FF | +12.3 ps | +13.0 ps | +12.5 ps | +9.3 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met | sign-off `electrical` |
| Port register skew | 5% of the period from the mean | met | met | met | 7.2 ps of 50 ps | sign-off `clocks` |
| Full scan | all flops on chains | 16 chains, 851 shifts | 16 chains, 852 shifts | 16 chains, 852 shifts | 16 chains, 851 shifts | `make scan-check` and its `eco-`, `metal-`, `grade-` forms |
| Clock skew, insertion | 80 ps, 350 ps | 40.7 ps, 244.7 ps at SS over all sinks and macros | 40.6 ps, 244.9 ps | 40.6 ps, 245.0 ps | 39.6 ps, 234.1 ps | `make clock-report` and its forms |
| SLVT share | 35% | 1.7% | 3.0% | 3.0% | 2.0% | `make slvt-share` and its forms |
| Reset X | no unknown control output | 0 unknowns (RTL and netlist) at 1.176 ns | 0 unknowns | 0 unknowns | 0 unknowns (RTL and netlist) at 1.0 ns | `make reset-check`, `reset-check-netlist` and forms |
| Spare cells | about 1 to 2% of placed cells | 840 of 58,266 (1.4%) | kept | kept, 31 used | 840 of 58,285 | `make spare-check` and its forms |
| Static IR drop | 3% per rail | 0.96% VDD, 1.09% VSS | 0.96%, 1.09% | 0.96%, 1.09% | 1.23%, 1.17% | sign-off `ir` |
| Power | | 72.7 mW | 72.74 mW | 72.75 mW | 84.06 mW at 1.0 GHz | sign-off `power` |
| Size | about 50,000 placed cells | 58,266 placed, 840 of them spares | 58,380 (122 added, 8 removed) | 58,380 | 58,285 | DEF components less fill, taps and macros |
| Outline, pins | 1.3:1 at 52%, fixed at RTL freeze; grade at the released places | 192.78 x 148.77 um, 52.2% | same | same | same outline, 0 pin changes | sign-off `goals`, `frozen`, `make check-floorplan` |
| Global-route overflow | base: no more than release 1.0's 5 tracks; grade: none | 2 tracks | not reported (incremental route of the edited nets) | not reported | 1 track (open) | flow log, runs/grade.rst |
| DRC, LVS | no errors beyond a stock block's | 0 beyond stock, pass | 0 beyond stock, pass | 0 beyond stock, pass | 0 beyond stock, pass | sign-off `drc`, `lvs` |
| Equivalence | netlist equal to the (changed) RTL | proved | proved | proved (edits before layout and sign-off `equiv`) | proved | sign-off `equiv`, `rtl` |
| Coverage | 90% lines and branches | 99.2%, 98.5% | 99.2%, 98.5% | 99.2%, 98.5% | 99.2%, 98.3% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| ECO size | 150 added, 300 moved | | 122 added, 8 removed, 0 moved, 742 resized | | | ECO log, sign-off `frozen` |
| Metal change | 0 cells added, removed, moved, resized | | | 0, 0, 0, 0; 56 nets routed, no clock net | | sign-off `frozen`, `goals` |
| Hit-path slack kept for a change | 60 ps | | | PTT +274.7 ps, refill +211.1 ps (worst pipe) | PTT +314.9 ps, L1 +100.3 ps (worst pipe) | `make metal-paths`, `make grade-paths` |
| PTT hit latency, throughput, L2 lookups | 4 cycles, 2 per cycle, 1 per cycle | 4, 2.0, 1.0 | 4, 2.0, 1.0 | 4, 2.0, 1.0 | 4, 2.0, 1.0 | sign-off `goals` (bench figures) |

Release 1.0's figures (no spare cells) are in [runs/release-1.0.rst](runs/release-1.0.rst).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks of the base, the lock, design
and bench checks of the ECO, metal and 1.0 GHz configurations side by side with them, the flow
through global placement, the floorplan check, the equivalence check of the placed netlist against
the RTL, and the early sign-off on the placed DEF, and ends with a count of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make equiv`,
`make outline`, `make resize`, `make cts`, `make grt`, `make route`, `make final` (the GDS),
`make scan-check`, `make clock-report`, `make slvt-share`, `make spare-check`, `make paths` (PTT and
L1 hit slack against the 60 ps floor), `make model` (the Murphi models, outside CI); `make eco-synth`
(the ECO revision, from the sources that `make eco-src` patches into `build/eco/src/`), `make eco`
(the ECO revision carried into the routed base database that `ECO_BASE` names, by netlist edits),
`make eco-scan-check`, `make eco-paths` ([runs/eco-cofactor.rst](runs/eco-cofactor.rst)) and the
other `eco-` forms of the checks; `make metal-synth`, `make metal` (the metal revision on the spare
cells of the routed ECO layout, [runs/metal.rst](runs/metal.rst)), `make metal-paths` and the
`metal-` forms of the checks; `make grade` (the 1.0 GHz grade in `build/grade/`), `make grade-STEP`
for any base step on the grade (`grade-equiv`, `grade-scan-check`, `grade-paths` and so on), and
`make grade-trial` (the released base and the grade's placement at 1.0 ns by path class,
[runs/grade.rst](runs/grade.rst)); and `make signoff`, which builds the four configurations from a
clean checkout to GDS and runs the sign-off command, the project's own checks and the views of
each. `make views` writes and checks the hand-off views of the routed base (`make views-eco`,
`make views-metal` and `make views-1ghz` those of the others), as the integration notes
([doc/integration.rst](doc/integration.rst)) describe. The tools that each step needs, with their
versions, are listed in [tools/README.rst](tools/README.rst). The project also needs the installed
sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Verilator 5 and OpenROAD for pictures.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review record |
| `rtl/` | RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `eco/` | ECO revision (dirty-state update): RTL patch against `rtl/`, design description |
| `metal/` | metal revision (PTT store bypass): RTL and bench patches after the ECO's, design description |
| `grade/` | design description of the 1.0 GHz grade (the base RTL and bench) |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models, macro models |
| `constraints/` | SDC of the `func` and `shift` modes: one body per mode, an entry file per clock grade |
| `flow/` | layout settings and hooks: floorplan, power grid, scan, spare cells, ECO and metal steps, the 1.0 GHz grade's settings, hand-off views |
| `scripts/` | own checks (floorplan, reset X, clock insertion and skew, SLVT share, spares) and the ECO and metal edit scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records with pictures |
| `tools/` | everything that names the installed tools |
