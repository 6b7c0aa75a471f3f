# Parsley-DTLB

Parsley-DTLB is the data address-translation unit of an application CPU core, in ASAP7 at 850 MHz,
with a 1.0 GHz grade for the processor's faster part.
It translates the addresses of two load/store pipes, two translations per cycle, through a
pre-translation table per pipe that is indexed by the base register a cycle early, a 24-entry fully
associative L1 TLB, a 2,048-entry 8-way L2 TLB with reuse-predicting replacement, and a 16-entry walk
prefetch buffer. It has about 58,300 placed cells, 840 of them spare cells, and 22 SRAM macros, and
is implemented flat as the level `parsley_dtlb`.

![Routed layout, M5 and M7 signal wires with the supply nets hidden](runs/rtl-mend/base_routed_small.png)

## Status

**All four configurations are signed off on the mended RTL, each in a whole sign-off run of its
own in the working checkout; no clean-checkout `make signoff` was made.** Three defects of the RTL
shared by all four configurations were mended (commits 6bc7892 and d503ed9): neighbour PTEs that
Sv48 makes invalid were returned as translations, an APB transfer that met a short `rst_n` could be
performed after the reset, and the port readies were 1 in the cycle in which the logic took its
reset. The base and the grade were built again from synthesis and signed off at commit e4b1f86
([runs/rtl-mend.rst](runs/rtl-mend.rst)). The ECO revision was carried into the new frozen base by
`make eco` and the metal revision onto its spare cells by `make metal`, and both were signed off at
commit e14ae5c ([runs/eco-mend.rst](runs/eco-mend.rst)). The figures below come from those four
runs. No release follows release 1.2.

- Base revision (level `parsley_dtlb`, 850 MHz): `SIGNOFF PASS parsley_dtlb: 28 passed`, setup
  +150.3 ps at SS (on the PTE check behind walk_rsp_line), hold +12.4 ps at FF, 72.5 mW.
- ECO revision (`parsley_dtlb_eco`): `SIGNOFF PASS parsley_dtlb_eco: 29 passed`, setup +53.0 ps,
  hold +12.2 ps, 134 cells added, 1 removed, 0 moved against the base's database (`[frozen]`). The
  edits (94 cells) are proved equal to the patched RTL before any layout work.
- Metal revision (`parsley_dtlb_metal`): `SIGNOFF PASS parsley_dtlb_metal: 29 passed`, setup
  +53.0 ps, hold +12.2 ps, 26 spare cells rewired, 48 nets routed again, no cell added, removed,
  moved or resized.
- 1.0 GHz grade (`parsley_dtlb_1ghz`): `SIGNOFF PASS parsley_dtlb_1ghz: 29 passed`, setup +34.2 ps
  at SS (the same input path as the base), hold +12.5 ps at FF, 84.4 mW at 1.0 GHz, pins, pin order
  and outline unchanged against the new base (`[frozen]`).
- The bench has three tests for the defects, pte, apb_reset and reset_ready, which fail on the RTL
  before the mends and pass on the mended RTL, in the twelve runs that sign-off takes
  ([tb/README.rst](tb/README.rst), section 6). The reference model follows the Sv48 leaf rule and
  the corrected interface document. The unread-input allow of `walk_rsp_line` covers only PTE bits
  9:8 (reserved for software) in all four configurations.

Open:

- The sign-off runs above used the bench of their commits. The bench then gained the ptt_switch
  test, which catches the former survivor 109, and exact replay and address checks
  (tb/README.rst, sections 6 and 7). With it the base's bench and mutant checks (`signoff run
  --only bench,mutants` at commit 403e994) passed with 29 of 30 and 18 of 20 mutants caught; the
  other configurations' bench checks with it ran only in CI.
- Global routing of the grade ends with 1 track of overflow on 1 M6 edge, against a target of none
  (signoff/pending). Detailed routing clears it. The base's global routing ends with 1 track.
- Mutant survivors, the bench's weaknesses (one random seed of the workload run fails at 1.0 ns)
  and the typical-only SRAM views are as listed in [tb/README.rst](tb/README.rst) (sections 6, 7
  and 9) and [doc/integration.rst](doc/integration.rst) (section 10).
- CI (`make ci`) runs the four configurations' checks side by side with the layout steps. A run on
  a clean clone of commit 8de6c98 with an empty `HOME` passed all 8 steps in 39 min, against an aim
  of 20; the metal revision's bench build sets that time. Later commits change documents, run
  records and signoff/pending only.
- `make signoff` runs at most three sign-off runs at once; on this machine (47 GB) more were
  stopped by the out-of-memory killer (runs/release-1.1.rst, section 4). It took 3 h 14 min for
  release 1.2 and was not run for the mended RTL.

Releases 1.0 (commit 421a688), 1.1 (commit 2421143) and 1.2 (commit 935e3fd,
[runs/release-1.2.rst](runs/release-1.2.rst)) stay buildable from their commits.

## Targets and results

The following table gives the targets of the specification against the results of the four
configurations, at SS 0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV.
All columns give the layouts of the mended RTL. The base and grade columns come from the whole
sign-off runs at commit e4b1f86 (runs/rtl-mend.rst), the ECO and metal columns from those at commit
e14ae5c (runs/eco-mend.rst), with the own checks on the same layouts. The grade's targets are the base's with clk and the crossing bound at
1.0 ns and its macro power scaled by 1000/850. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Base | ECO | Metal | 1.0 GHz grade | Source |
|---|---|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS; grade 1.0 GHz (1.0 ns) | setup +150.3 ps (func), +494.5 ps (shift) | +53.0 ps, +518.2 ps | +53.0 ps, +468.0 ps | +34.2 ps, +411.6 ps | sign-off `slack` |
| Hold | met at FF | +12.4 ps | +12.2 ps | +12.2 ps | +12.5 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met | sign-off `electrical` |
| Port register skew | 5% of the period from the mean | 7.3 ps of 58.8 ps | 7.3 ps | 7.3 ps | 7.4 ps of 50 ps | sign-off `clocks` |
| Full scan | all flops on chains | 16 chains, 852 shifts | 16 chains, 854 shifts | 16 chains, 854 shifts | 16 chains, 852 shifts | `make scan-check` and its `eco-`, `metal-`, `grade-` forms |
| Clock skew, insertion | 80 ps, 350 ps | 43.0 ps, 229.3 ps at SS over all sinks and macros | 43.0 ps, 229.4 ps | 43.0 ps, 229.5 ps | 38.3 ps, 246.3 ps | `make clock-report` and its forms |
| SLVT share | 35% | 2.3% | 3.9% | 3.9% | 1.8% | `make slvt-share` and its forms |
| Reset X | no unknown control output | 0 unknowns (RTL and netlist) at 1.176 ns, APB read after the reset | 0 unknowns (netlist) | 0 unknowns (netlist) | 0 unknowns (RTL and netlist) at 1.0 ns | `make reset-check`, `reset-check-netlist` and forms |
| Spare cells | about 1 to 2% of placed cells | 840 of 58,152 (1.4%) | kept | kept, 26 used | 840 of 58,749 | `make spare-check` and its forms |
| Static IR drop | 3% per rail | 1.13% VDD, 1.06% VSS | 1.13%, 1.06% | 1.13%, 1.06% | 1.25%, 1.35% | sign-off `ir` |
| Power | | 72.5 mW | 72.55 mW | 72.56 mW | 84.4 mW at 1.0 GHz | sign-off `power` |
| Size | about 50,000 placed cells | 58,152 placed, 840 of them spares | 58,285 (134 added, 1 removed) | 58,285 | 58,749 | DEF components less fill, taps, decaps and macros |
| Outline, pins | 1.3:1 at 52%, fixed at RTL freeze; grade at the base's places | 192.78 x 148.77 um | same | same | same outline, 0 pin changes | sign-off `goals`, `frozen`, `make check-floorplan` |
| Global-route overflow | base: no more than release 1.0's 5 tracks; grade: none | 1 track | not reported (incremental route of the edited nets) | not reported | 1 track (open) | flow log, runs/rtl-mend.rst |
| DRC, LVS | no errors beyond a stock block's | 0 beyond stock, pass | 0 beyond stock, pass | 0 beyond stock, pass | 0 beyond stock, pass | sign-off `drc`, `lvs` |
| Equivalence | netlist equal to the (changed) RTL | proved | proved | proved (edits before layout and sign-off `equiv`) | proved | sign-off `equiv`, `rtl` |
| Coverage | 90% lines and branches | 99.2%, 98.5% | 99.2%, 98.5% | 99.2%, 98.5% | 99.4%, 98.7% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| ECO size | 150 added, 300 moved | | 134 added, 1 removed, 0 moved, 822 resized | | | ECO log, sign-off `frozen` |
| Metal change | 0 cells added, removed, moved, resized | | | 0, 0, 0, 0; 48 nets routed, no clock net | | sign-off `frozen`, `goals` |
| Hit-path slack kept for a change | 60 ps | PTT +392.8 ps, L1 +183.7 ps (worst pipe) | PTT +342.1 ps, L1 +91.7 ps | PTT +307.8 ps, refill +165.8 ps | PTT +264.6 ps, L1 +108.3 ps (worst pipe) | `make paths` and its `eco-`, `metal-`, `grade-` forms |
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
