# Four-state run at 46fc9bd

The four-state run was repeated on the RTL of 46fc9bd, which adds the register stage of each rung before the rung writer and the scheduler's look-ahead take to the RTL of fd9dfaf. Both variants pass with the same reset ends as at fd9dfaf, and no control pin carries an unknown value after reset.

```
make -C tests/netlist four-state FOUR_STATE_VARIANT=A BUILD=/var/cache/shepparton-me/build/fourstate/46fc9bd
make -C tests/netlist four-state FOUR_STATE_VARIANT=B BUILD=/var/cache/shepparton-me/build/fourstate/46fc9bd
```

The two variants ran side by side, each on one core, on a machine shared with eight to twelve place-and-route jobs and the synthesized-netlist smoke test (load average 10 to 24).

| Run | Pixel domain released | Every domain running | Pin changes checked after reset | With unknown values | Wall time | Result |
|---|---|---|---|---|---|---|
| A at 46fc9bd | 166.13 µs | 166.30 µs | 84,802 | 0 | 2,432 s | passed |
| B at 46fc9bd | 166.13 µs | 166.30 µs | 84,801 | 0 | 2,578 s | passed |

```
four-state: pixel domain out of reset at 166128889 ps, 164128889 ps after the pin reset
four-state: every domain running at 166300000 ps
four-state: reply of 72 bytes at 173102000 ps reads ID 4d45000b
four-state: 84801 pin changes checked in the 169418000 ps after reset, 0 with unknown values
four-state: passed
four-state: done in 2578 s
```

Every reset ended at the time listed in `runs/four-state-fd9dfaf.md`, the core port from the pixel domain last at 166.129 µs. The check of the check (a run that must fail with `+pixel_wait_us=20`) was not repeated at this commit. The scaler change of e894b1d came after this run and is not covered by it.
