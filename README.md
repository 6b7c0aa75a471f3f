# Parsley-DTLB

Parsley-DTLB is the data address-translation unit of an application CPU core, in ASAP7 at 850 MHz.
It translates the addresses of two load/store pipes, two translations per cycle, through a
pre-translation table per pipe that is indexed by the base register a cycle early, a 24-entry fully
associative L1 TLB, a 2,048-entry 8-way L2 TLB with reuse-predicting replacement, and a 16-entry walk
prefetch buffer. It has about 51,700 placed cells and 22 SRAM macros, and is implemented flat as the
level `parsley_dtlb`.

![Routed layout](runs/signoff-l1-24/routed_small.png)

## Status

The design is **not signed off**. The whole sign-off command run on the routed layout of commit
3b7041a (run `signoff-l1-24`, [runs/signoff-l1-24.rst](runs/signoff-l1-24.rst)) passed 26 groups and
failed three:

- `ir`: static drop 10.5% on VDD and 13.5% on VSS against 3%, at the PTT register files. Most of the
  93.9 mW of macro power comes from the kit's placeholder Liberty views on top of the
  specification's 31.5 mW, and the grid below M9 is weak. Open.
- `mutants`: 24 of 30 caught over all modules in that run (26 needed). The bench of commit 7a42b6f
  reaches every L1 and prefetch-buffer entry in its invalidation cases and catches 26 of 30 and 18
  of 20 in the mutation check alone ([tb/README.rst](tb/README.rst), section 7), which CI runs.
- `record`: `runs/signoff.csv` was missing. A clean-checkout `make signoff SIGNOFF_FLAGS=--record`
  on commit 4bc7d52 (51 minutes, 27 groups passed, ir open, mutants passed) wrote it, and it is now
  committed.

The drop stands in [signoff/pending](signoff/pending). The RTL is frozen at commit 3e8eace with
`L1_ENTRIES` = 24 ([doc/plan.rst](doc/plan.rst), section 1). The late-change ECO (hardware dirty-state
update) is not built: CTRL bit 3 is reserved and the dok bit is stored in every structure. The
project's own checks (floorplan, reset X, scan shift, clock insertion and skew, SLVT share) pass on
this layout. The Murphi models pass (`make model`, outside CI).

## Targets and results

The following table gives the targets of the specification against the measured results. Unless
the run column says otherwise, the figures come from run `signoff-l1-24` on commit 3b7041a, at SS
0.63 V 100 C for setup and FF for hold, with extracted parasitics and 5% OCV. Figures that rest on
the typical-only SRAM views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS | setup slack +151 ps (func), +565 ps (shift) | sign-off `slack` |
| Hold | met at FF | +11.7 ps | sign-off `slack` |
| Uncertainty | 35 ps setup, 8 ps hold | in both modes' SDC | sign-off `sdc` |
| Modes | `func`, `shift` at 100 MHz | both timed and met | sign-off `slack` |
| Full scan, clock gating | all flops on chains | 16 chains, 9,775 flops, 57 ICGs; shift check passes | `make scan-check` |
| Outline | 1.3:1 at 52% | 192.78 x 148.77 um (1.296:1), 52.1% at floorplan | `make check-floorplan` |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | sign-off `routing` |
| Clock skew | 80 ps | 17 ps (sign-off), 40 ps over all sinks and macros at SS | sign-off `clocks`, `make clock-report` |
| Insertion delay | 350 ps | 206 ps (sign-off), 231 ps at SS over all sinks and macros | sign-off `clocks`, `make clock-report` |
| SLVT share | 35% | 2.0% | `make slvt-share` |
| Static IR drop | 3% per rail | 10.5% VDD, 13.5% VSS (open) | sign-off `ir` |
| PTT hit latency | 4 cycles | 4 | bench, goal `ptt_hit_latency` |
| Throughput | 2 translations per cycle | 2.0 | bench, goal `translations_per_cycle` |
| L2 lookups | 1 per cycle | 1.0 | bench, goal `l2_slots_per_cycle` |
| Size | about 50,000 placed cells | 57,076 routed, 51,673 at placement | sign-off `placement`, run `gp-l1-24` |
| DRC, LVS | no errors beyond a stock block's | 0 and pass | sign-off `drc`, `lvs` |
| Coverage | 90% lines and branches | 98.9% and 97.9% | sign-off `coverage` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through global
placement, the floorplan check, the equivalence check of the placed netlist against the RTL, and the
early sign-off on the placed DEF, and ends with a count of passed and failed steps.

Other targets: `make synth`, `make eco-synth` (the ECO revision, from the sources that
`make eco-src` patches into `build/eco/src/`), `make floorplan`, `make place`, `make check-floorplan`, `make equiv`,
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
