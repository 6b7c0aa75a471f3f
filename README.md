# Parsley-DTLB

Parsley-DTLB is the data address-translation unit of an application CPU core, in ASAP7 at 850 MHz.
It translates the addresses of two load/store pipes, two translations per cycle, through a
pre-translation table per pipe that is indexed by the base register a cycle early, a 24-entry fully
associative L1 TLB, a 2,048-entry 8-way L2 TLB with reuse-predicting replacement, and a 16-entry walk
prefetch buffer. It has about 56,400 placed cells and 22 SRAM macros, and is implemented flat as the
level `parsley_dtlb`.

![Routed layout, M5 and M7 signal wires with the supply nets hidden](runs/signoff-base/routed_small.png)

## Status

**Release 1.0 is made at commit 421a688.** `make signoff` on a clean clone of that commit, with an
empty build folder, built both revisions from the RTL to GDS, ran the sign-off command on both
configurations and the project's own checks, and wrote and checked the hand-off views of both:
14 of 14 steps passed in 1 h 43 min ([runs/release-1.0.rst](runs/release-1.0.rst)). Every
figure below comes from that run unless it names another. A second whole `make signoff` on a
clean clone of commit 94d0293, which adds the ECO layout's own clock report and SLVT share to
it, passed 16 of 16 steps with the same sign-off figures and byte-identical DEFs (same record,
section 7); the ECO's own clock and threshold figures come from that run.

- Base revision (level `parsley_dtlb`): `SIGNOFF PASS parsley_dtlb`, 28 groups passed. Its own
  checks (floorplan, placed-netlist equivalence, reset X on the RTL and the final netlist, scan
  shift, clock insertion and skew, SLVT share) and its views' eleven checks passed.
- ECO revision (hardware dirty-state update, CTRL bit 3, level `parsley_dtlb_eco`):
  `SIGNOFF PASS parsley_dtlb_eco`, 29 groups passed, equiv, rtl, frozen, routing, DRC, LVS,
  drop, bench, gate-level simulation and mutants among them. `make eco` carried the change into
  the routed base by 88 cells of netlist edits, which the equivalence checker proved equal to
  the resynthesized ECO netlist, register by register, before any layout work; the layout step
  added 111 cells in all, moved none and swapped 1,286 cells of the paths that still missed to
  the SLVT cell of the same footprint ([runs/eco-cofactor.rst](runs/eco-cofactor.rst)). Its scan
  shift check passes on its 16 chains, its views pass the same eleven checks as the base's, and
  its pin order and pin shapes are the base's ([doc/integration.rst](doc/integration.rst),
  section 9). The PTT and L1 hit paths keep at least +236.9 ps and +93.1 ps of setup slack at SS
  (base +385.5 ps and +198.2 ps), above the 60 ps that the plan kept for the change (`make
  eco-paths` on the same layout in the working checkout, run eco-cofactor, section 4).
- [signoff/pending](signoff/pending) is empty.

Earlier ECO attempts and what each missed are in [runs/eco.rst](runs/eco.rst) and
[runs/eco-roots.rst](runs/eco-roots.rst).

Open:

- Global routing of the base ends with 5 tracks of overflow on single edges after the fixes of
  [runs/ir-grid.rst](runs/ir-grid.rst), section 3; detailed routing clears them.
- Mutant 28 survives in the base's check (all mutants, 29 of 30) and mutants 92 and 105 in its
  control set (18 of 20), with reasons in [tb/README.rst](tb/README.rst), section 7; the ECO
  revision's check catches 30 of 30 and 18 of 20 (survivors 92 and 110 of its control set).
- Figures that rest on the kit's typical-only SRAM views are estimates
  ([doc/integration.rst](doc/integration.rst), section 10).

## Targets and results

The following table gives the targets of the specification against the measured results of the
base revision in the release run (commit 421a688), at SS 0.63 V 100 C for setup and FF for hold,
with extracted parasitics and 5% OCV. The base's figures equal those of run `signoff-base`
(commit 74b3860). Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS | setup slack +179 ps (func), +559 ps (shift) | sign-off `slack` |
| Hold | met at FF | +10.2 ps | sign-off `slack` |
| Uncertainty | 35 ps setup, 8 ps hold | in both modes' SDC | sign-off `sdc` |
| Modes | `func`, `shift` at 100 MHz | both timed and met | sign-off `slack` |
| Full scan, clock gating | all flops on chains | 16 chains, 9,792 flops; shift check passes | `make scan-check` |
| Outline | 1.3:1 at 52%, fixed at RTL freeze | 192.78 x 148.77 um (1.296:1), 52.2% at floorplan | sign-off `goals`, `make check-floorplan` |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | sign-off `routing` |
| Clock skew | 80 ps | 23 ps (sign-off), 47 ps over all sinks and macros at SS | sign-off `clocks`, `make clock-report` |
| Insertion delay | 350 ps | 208 ps (sign-off), 235 ps at SS over all sinks and macros | sign-off `clocks`, `make clock-report` |
| SLVT share | 35% | 1.9% | `make slvt-share` |
| Static IR drop | 3% per rail | 0.98% VDD, 1.06% VSS | sign-off `ir` |
| PTT hit latency | 4 cycles | 4 | bench, goal `ptt_hit_latency` |
| Throughput | 2 translations per cycle | 2.0 | bench, goal `translations_per_cycle` |
| L2 lookups | 1 per cycle | 1.0 | bench, goal `l2_slots_per_cycle` |
| Size | about 50,000 placed cells | 56,394 placed | sign-off `placement` |
| DRC, LVS | no errors beyond a stock block's | 0 beyond stock, pass | sign-off `drc`, `lvs` |
| Coverage | 90% lines and branches | 99.2% and 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |

The ECO revision's results against the same targets, from the same release run, where they
differ from the base's or where the ECO adds a target:

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS | setup slack +33.6 ps (func), +557 ps (shift) | sign-off `slack` |
| Hold | met at FF | +9.5 ps | sign-off `slack` |
| ECO size | at most 150 cells added, 300 moved | 111 added, 8 removed, 0 moved, 1,286 resized (threshold swaps) | sign-off `frozen`, goals `cells_added`, `cells_moved` |
| Frozen base | ports, pins, pin order, outline, clock tree kept | kept; 7 new flops on existing leaves | sign-off `frozen` |
| Equivalence | ECO netlist equal to the changed RTL | proved | sign-off `equiv`, `rtl` |
| Hit-path slack kept for the ECO | 60 ps | PTT +236.9 ps, L1 +93.1 ps (worst pipe) | `make eco-paths` (run eco-cofactor) |
| Full scan | all flops on chains | 16 chains, 9,799 flops; shift check passes | `make eco-scan-check` |
| SLVT share | 35% | 4.3% | `make eco-slvt-share` (run of 94d0293) |
| Clock skew, insertion | 80 ps, 350 ps | 24 ps, 208 ps (sign-off); 47.1 ps, 235.5 ps at SS over all sinks and macros | sign-off `clocks`; `make eco-clock-report` (run of 94d0293) |
| Static IR drop | 3% per rail | 0.98% VDD, 1.06% VSS | sign-off `ir` |
| Size | about 50,000 placed cells | 56,497 placed | sign-off `placement` |
| DRC, LVS | no errors beyond a stock block's | 0 beyond stock, pass | sign-off `drc`, `lvs` |
| Coverage | 90% lines and branches | 99.2% and 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the ECO configuration's lock,
design and bench checks beside them, the flow through global placement, the floorplan check, the
equivalence check of the placed netlist against the RTL, and the early sign-off on the placed DEF,
and ends with a count of passed and failed steps.

Other targets: `make synth`, `make eco-synth` (the ECO revision, from the sources that
`make eco-src` patches into `build/eco/src/`), `make eco` (the ECO revision carried into the
routed base database that `ECO_BASE` names, by netlist edits), `make eco-scan-check` and
`make eco-paths` (its scan chains and hit paths, [runs/eco-cofactor.rst](runs/eco-cofactor.rst)), `make eco-clock-report` and `make eco-slvt-share` (the base's clock and threshold checks on it), `make floorplan`, `make place`, `make check-floorplan`, `make equiv`,
`make outline`, `make resize`, `make cts`, `make grt`, `make route`, `make final` (the GDS),
`make scan-check`, `make clock-report`, `make slvt-share`, `make model` (the Murphi models, outside
CI), and `make signoff`, which builds everything from a clean checkout to GDS and runs the sign-off
command and the project's own checks. `make views` writes and checks the hand-off views of the
routed layout (`make views-eco` those of the ECO revision), as the integration notes
([doc/integration.rst](doc/integration.rst)) describe. The tools that each step needs,
with their versions, are listed in [tools/README.rst](tools/README.rst). The project also needs the
installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Verilator 5 and OpenROAD for pictures.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review record |
| `rtl/` | RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `eco/` | ECO revision (dirty-state update): RTL patch against `rtl/`, design description |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models, macro models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout settings and hooks: floorplan, power grid, scan, hand-off views |
| `scripts/` | own checks: floorplan, reset X, clock insertion and skew, SLVT share |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records with pictures |
| `tools/` | everything that names the installed tools |
