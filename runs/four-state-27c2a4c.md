# Four-state run at 27c2a4c

The four-state run was repeated at 27c2a4c, whose RTL is that of e894b1d (the scalers' registered phase coefficients on top of the RTL of 46fc9bd). Both variants pass with the same reset ends as at 46fc9bd, and no control pin carries an unknown value after reset.

```
make -C tests/netlist four-state FOUR_STATE_VARIANT=A BUILD=/work/main/build/fourstate/27c2a4c
make -C tests/netlist four-state FOUR_STATE_VARIANT=B BUILD=/work/main/build/fourstate/27c2a4c
```

The two variants ran side by side, each on one core, beside four place-and-route jobs and the synthesized-netlist smoke test.

| Run | Pixel domain released | Every domain running | Pin changes checked after reset | With unknown values | Wall time | Result |
|---|---|---|---|---|---|---|
| A at 27c2a4c | 166.13 µs | 166.30 µs | 84,802 | 0 | 2,424 s | passed |
| B at 27c2a4c | 166.13 µs | 166.30 µs | 84,801 | 0 | 2,451 s | passed |

```
four-state: pixel domain out of reset at 166128889 ps, 164128889 ps after the pin reset
four-state: every domain running at 166300000 ps
four-state: reply of 72 bytes at 173102000 ps reads ID 4d45000b
four-state: 84801 pin changes checked in the 169418000 ps after reset, 0 with unknown values
four-state: passed
four-state: done in 2451 s
```

The check of the check (a run that must fail with `+pixel_wait_us=20`) was not repeated at this commit.
