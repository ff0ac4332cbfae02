# Synthesized-netlist smoke test, coverage and four-state run at a7bc90e

The RTL of a7bc90e carries the activity measure in the lanes, the dispatcher, the result collector
and the packetizer, with packet format version 2. `make netlist` and `make coverage` were run on it
(at 8433317 and fbbead1, which change only documents and run records), on 7 and 8 of the 15
processors beside eight place-and-route runs.

## Netlist smoke test

Both variants were synthesized into flat netlists at 192×108 and built with Verilator, and all
four smoke runs passed. The smoke test uses the top-level testbench, so every packet was checked for
format version 2 and whole blocks, and every vector, activity and closing record was compared with
the model, frame 0 (no reference) with its 160 activity records alone. `run_smoke.sh` fails a run
whose log shows no activity record compared or no packet-format check.

| Run | Result | Time |
|---|---|---|
| still_A | passed, 4 frames | 290 s |
| still_B | passed, 4 frames | 319 s |
| pan_A | passed, 6 frames | 428 s |
| pan_B | passed, 6 frames | 467 s |

```
netlist: variant A built in 889 s
netlist: variant B built in 745 s
top: 47 vector packets checked for version 2 and whole blocks, the largest of 37 records
top: frame 0 compared exactly, 160 records of which 160 activity, 160 expected, closing record f40e0000a000069d
top: frame 1 compared exactly, 320 records of which 160 activity, 320 expected, closing record f00e000140001a4b
top: store overwrite count register reads 0
netlist: 4 passed, 0 failed
```

(The `top:` lines are from still_A.) The netlist runs leave out the testbench's error injection and
the directed runs whose probes force RTL signals by name.

## Line coverage

`make coverage` ran the 62 runs of `tests/top/runs.txt` on coverage builds of both variants; all
passed, and 95.2% of the RTL lines were reached (3,895 of 4,093), against 94.8% (3,809 of 4,019)
over 50 runs at release 1.0. The units of the activity measure:

```
coverage: rtl/core/me_collect.sv           129    135   95.6%
coverage: rtl/core/me_dispatch.sv          272    291   93.5%
coverage: rtl/core/me_lane.sv              219    219  100.0%
coverage: rtl/core/me_packetizer.sv        135    137   98.5%
coverage: total                           3895   4093   95.2%
coverage: passed, 95.2% of the RTL lines, the bar is 90%
```

## Four-state run

`make four-state` ran both variants in Icarus on the synthesized netlist. After the reset pulse
the testbench sets the host address while the pixel domain waits and sends 40 lines of a frame
without a reference, so activity-only jobs run and a vector packet of activity records leaves. Both
variants passed, with no unknown value on any watched pin after reset.

```
four-state: vector packet of 20 records, 20 activity records
four-state: pixel reset ended at 165996467 ps
four-state: 133198 pin changes checked in the 247881405 ps after reset, 0 with unknown values   (A)
four-state: 133200 pin changes checked in the 247881405 ps after reset, 0 with unknown values   (B)
four-state: passed
four-state: done in 1729 s   (B)
```

The check of the check was not repeated here (at release 1.0 both variants failed with
`+pixel_wait_us=20`, `runs/release-1.0.md`); the run with the new frame was seen to fail at
the RTL of 61d39c8, which sent no activity records.
