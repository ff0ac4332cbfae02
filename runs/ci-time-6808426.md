# CI time with the planted faults side by side at 6808426

CI on a clean clone took 1,615 s at e75a9f9, against the aim of about twenty minutes. Synthesis of both variants takes under three minutes on this machine, so the time went on `make mutate`. It ran the baseline and then the three planted RTL faults one after the other, each with all 50 top-level runs. In the release run the three faults took 323, 376 and 323 s (`runs/release-1.0.md`).

Two changes were made in 6808426. The planted copies run side by side (`--jobs`, 4 by default), and their top-level runs stop at the first failing run (`TOP_STOP_AT_FAILURE=1` in `tests/top/run_all.sh`), because one failure is enough to catch a fault. Runs that were stopped or never started count as failed. The baseline still runs every top-level run without the stop.

| Run | Command | Wall time | Result |
|---|---|---|---|
| side by side, no stop (the committed runner was still the old one) | `tests/mutation/mutate.py run` | 840 s, faults 552 to 602 s | 4 of 4 caught |
| side by side, stop at the first failure | the same at 6808426 | 440 s, faults 205 to 232 s | 4 of 4 caught |
| unchanged tree with the stop set | `TOP_STOP_AT_FAILURE=1 make top-test` | | 50 passed, 0 failed |
| CI on a clean clone, empty HOME, beside three place-and-route runs | `.ci/run` at 03c7ac6 | 698 s | passed |
| CI on a clean clone, empty HOME, idle machine | `.ci/run` at 776a914 | 548 s | passed |

```
mutate: row 6 caught after 205 s
mutate: row 2 caught after 218 s
mutate: row 5 caught after 232 s
mutate: 4 passed, 0 failed
ci: all stages passed
```

The first two runs shared the machine with the four variant B place-and-route runs of the release. With several copies at once each copy runs as many simulations as there are processors, so under heavy load a run could reach its 1,500 s time-out and count as a catch. In these runs the slowest fault took 232 s.
