# Parsley-DTLB

Parsley-DTLB is the data address-translation unit of an application CPU core, in ASAP7 at 850 MHz.
It translates the addresses of two load/store pipes, two translations per cycle, through a
pre-translation table per pipe that is indexed by the base register a cycle early, a 24-entry fully
associative L1 TLB, a 2,048-entry 8-way L2 TLB with reuse-predicting replacement, and a 16-entry walk
prefetch buffer. It has about 58,300 placed cells, 840 of them spare cells, and 22 SRAM macros, and
is implemented flat as the level `parsley_dtlb`.

![Routed layout, M5 and M7 signal wires with the supply nets hidden](runs/spares/routed_small.png)

## Status

**Release 1.1 is made at commit 2421143.** It adds 840 spare cells to the base revision and a third
revision, `parsley_dtlb_metal`, made in metal alone on the ECO revision's routed layout. One
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of that commit, with an empty `HOME`, built
the three revisions to GDS, ran the own checks and the views of each (all passed) and gave
`SIGNOFF PASS` for all three configurations, in 2 h 04 min ([runs/release-1.1.rst](runs/release-1.1.rst),
excerpts in [runs/release-1.1/signoff-excerpts.txt](runs/release-1.1/signoff-excerpts.txt)).
The figures below come from that run. Later commits change documents and run records only, and
add the script that writes the excerpts; no build input changed.

- Base revision (level `parsley_dtlb`), with 56 clusters of spare cells placed after global
  placement (specification, section 14; [runs/spares.rst](runs/spares.rst), picture
  [runs/spares/spares.png](runs/spares/spares.png)): `SIGNOFF PASS parsley_dtlb: 28 passed`,
  setup +133.3 ps at SS, hold +12.3 ps at FF. The spares pass their own check on all three layouts.
- ECO revision (hardware dirty-state update, CTRL bit 3, level `parsley_dtlb_eco`), rebuilt on
  that base by `make eco`: 88 cells of netlist edits proved in one round, 122 cells added in all,
  8 removed, none moved, 742 threshold swaps. `SIGNOFF PASS parsley_dtlb_eco: 29 passed`, setup
  +44.2 ps, hold +13.0 ps.
- Metal revision (PTT store bypass, CTRL bit 4, ID 0x5044_0002, level `parsley_dtlb_metal`):
  `make metal` rewired 3 spare flops and 28 spare gates of the ECO layout, proved the edits equal
  to the resynthesized RTL register by register before any layout work, and routed the 56 nets
  whose pins changed with every other net held; no cell was added, removed, moved or resized, and
  no clock net was routed again ([runs/metal.rst](runs/metal.rst), picture in runs/metal/).
  `SIGNOFF PASS parsley_dtlb_metal: 29 passed`, setup +44.2 ps, hold +12.5 ps, the cell goals
  at 0 and nets_rerouted at 56.
- [signoff/pending](signoff/pending) is empty.

Release 1.0 (commit 421a688, [runs/release-1.0.rst](runs/release-1.0.rst)) stays buildable from
its commit; its base held no spare cells.

Open:

- Global routing of the base ends with 2 tracks of overflow on single edges (runs/spares.rst,
  section 3), neither at a spare cluster; detailed routing clears them. It was not taken to zero.
- Mutant 28 survives in the base's check (29 of 30) and mutants 92 and 105 in its control set
  (18 of 20); the ECO and metal revisions' checks catch 30 of 30 and 18 of 20 (survivors 92 and
  110), with reasons in [tb/README.rst](tb/README.rst), sections 7 and 9.
- The bench's reference model does not check that a lookup forced to a PTT miss never refills
  (interface, section 4.4); it accepts either ([tb/README.rst](tb/README.rst), section 2).
- Figures that rest on the kit's typical-only SRAM views are estimates
  ([doc/integration.rst](doc/integration.rst), section 10).
- `make signoff` runs the three sign-off runs side by side; on this machine (47 GB) more than
  three sign-off runs at once were stopped by the out-of-memory killer (runs/release-1.1.rst,
  section 4).

## Targets and results

The following table gives the targets of the specification against the results of the three
revisions of release 1.1 (clean clone of commit 2421143, runs/release-1.1.rst), at SS 0.63 V 100 C
for setup and FF for hold, with extracted parasitics and 5% OCV. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Base | ECO | Metal | Source |
|---|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS | setup +133.3 ps (func), +496.6 ps (shift) | +44.2 ps (func), +491.1 ps (shift) | +44.2 ps (func), +388.0 ps (shift) | sign-off `slack` |
| Hold | met at FF | +12.3 ps | +13.0 ps | +12.5 ps | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | met | sign-off `electrical` |
| Full scan | all flops on chains | 16 chains, 851 shifts | 16 chains, 852 shifts | 16 chains, 852 shifts | `make scan-check`, `eco-`, `metal-scan-check` |
| Clock skew, insertion | 80 ps, 350 ps | 40.7 ps, 244.7 ps at SS over all sinks and macros | 40.6 ps, 244.9 ps | 40.6 ps, 245.0 ps | `make clock-report` and its `eco-`, `metal-` forms |
| SLVT share | 35% | 1.7% | 3.0% | 3.0% | `make slvt-share` and its forms |
| Reset X | no unknown control output | 0 unknowns (RTL and netlist) | 0 unknowns | 0 unknowns | `make reset-check`, `reset-check-netlist` and forms |
| Spare cells | about 1 to 2% of placed cells | 840 of 58,266 (1.4%) | kept | kept, 31 used | `make spare-check` and its forms |
| Static IR drop | 3% per rail | 0.96% VDD, 1.09% VSS | 0.96%, 1.09% | 0.96%, 1.09% | sign-off `ir` |
| Power | | 72.7 mW | 72.74 mW | 72.75 mW | sign-off `power` |
| Size | about 50,000 placed cells | 58,266 placed, 840 of them spares | 58,380 (122 added, 8 removed) | 58,380 | DEF components less fill, taps and macros |
| Outline | 1.3:1 at 52%, fixed at RTL freeze | 192.78 x 148.77 um, 52.2% | same | same | sign-off `goals`, `make check-floorplan` |
| Global-route overflow | no more than release 1.0's 5 tracks | 2 tracks | not reported (incremental route of the edited nets) | not reported (incremental route of the edited nets) | flow log, runs/spares.rst |
| DRC, LVS | no errors beyond a stock block's | 0 beyond stock, pass | 0 beyond stock, pass | 0 beyond stock, pass | sign-off `drc`, `lvs` |
| Equivalence | netlist equal to the (changed) RTL | proved | proved | proved (edits before layout and sign-off `equiv`) | sign-off `equiv`, `rtl` |
| Coverage | 90% lines and branches | 99.2%, 98.5% | 99.2%, 98.5% | 99.2%, 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| ECO size | 150 added, 300 moved | | 122 added, 8 removed, 0 moved, 742 resized | | ECO log, sign-off `frozen` |
| Metal change | 0 cells added, removed, moved, resized | | | 0, 0, 0, 0; 56 nets routed, no clock net | sign-off `frozen`, `goals` |
| Hit-path slack kept for a change | 60 ps | | | PTT +274.7 ps, refill +211.1 ps (worst pipe) | `make metal-paths` |
| PTT hit latency, throughput, L2 lookups | 4 cycles, 2 per cycle, 1 per cycle | 4, 2.0, 1.0 | 4, 2.0, 1.0 | 4, 2.0, 1.0 | sign-off `goals` (bench figures) |

Release 1.0's figures (no spare cells) are in [runs/release-1.0.rst](runs/release-1.0.rst).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the ECO and metal
configurations' lock, design and bench checks beside them, the flow through global placement, the floorplan check, the
equivalence check of the placed netlist against the RTL, and the early sign-off on the placed DEF,
and ends with a count of passed and failed steps.

Other targets: `make synth`, `make eco-synth` (the ECO revision, from the sources that
`make eco-src` patches into `build/eco/src/`), `make eco` (the ECO revision carried into the
routed base database that `ECO_BASE` names, by netlist edits), `make eco-scan-check` and
`make eco-paths` (its scan chains and hit paths, [runs/eco-cofactor.rst](runs/eco-cofactor.rst)), `make eco-clock-report` and `make eco-slvt-share` (the base's clock and threshold checks on it), `make floorplan`, `make place`, `make check-floorplan`, `make equiv`,
`make outline`, `make resize`, `make cts`, `make grt`, `make route`, `make final` (the GDS),
`make scan-check`, `make clock-report`, `make slvt-share`, `make spare-check`, `make model` (the
Murphi models, outside CI), `make metal-synth`, `make metal` (the metal revision on the spare cells
of the routed ECO layout, [runs/metal.rst](runs/metal.rst)), `make metal-paths` and the `metal-`
forms of the checks, and `make signoff`, which builds the three revisions from a clean checkout to
GDS and runs the sign-off command, the project's own checks and the views of each. `make views` writes and checks the hand-off views of the
routed layout (`make views-eco` and `make views-metal` those of the other revisions), as the integration notes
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
| `metal/` | metal revision (PTT store bypass): RTL and bench patches after the ECO's, design description |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models, macro models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout settings and hooks: floorplan, power grid, scan, spare cells, ECO and metal steps, hand-off views |
| `scripts/` | own checks (floorplan, reset X, clock insertion and skew, SLVT share, spares) and the ECO and metal edit scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records with pictures |
| `tools/` | everything that names the installed tools |
