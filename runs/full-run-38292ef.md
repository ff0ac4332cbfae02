# Full-length 1080p60 run at 38292ef

`make full-run` was rerun at 38292ef, whose RTL adds register stages toward the SRAM controllers, reset copies in the shell and two register stages on the core's video input since 4c821f0. The setup, the sequence (`edge_128`, frames 0, 1, 2, 1, 2) and the checks are those of `runs/full-run-4c821f0.md`. Both variants passed every check, and every vector record and closing record matched the model of the same commit. The target took 6 minutes on 15 processors, beside four place-and-route runs.

```
full A: worst latency field 45115 cycles (0.501 ms), target 180000, limit 360000, worst wire time 0.505 ms
full A: 46 passed, 0 failed
full B: worst latency field 44733 cycles (0.497 ms), target 180000, limit 360000, worst wire time 0.516 ms
full B: 46 passed, 0 failed
```

| Frame | A records | A latency (cycles) | A last packet (ms) | B records | B latency (cycles) | B last packet (ms) |
|---|---|---|---|---|---|---|
| 0 | 0 | 3 | 0.001 | 0 | 3 | 0.001 |
| 1 | 14,720 | 44,965 | 0.503 | 73,600 | 44,564 | 0.513 |
| 2 | 14,720 | 44,738 | 0.501 | 73,600 | 44,733 | 0.516 |
| 3 | 14,720 | 45,115 | 0.505 | 73,600 | 44,714 | 0.513 |
| 4 | 14,720 | 44,510 | 0.500 | 73,600 | 44,703 | 0.512 |

The latency field and the probe agreed to the cycle in every frame, so the field still counts from the cycle in which the core takes the last pair from the video FIFO, now that the pair passes the core's input register first. Frame 0's field grew from 2 to 3 cycles for the same reason. The worst field, 45,115 cycles (0.50 ms), is 171 cycles above that of 4c821f0.

The lanes were occupied for 81.7% to 81.9% of the lane cycles in every searched frame (80.8% to 80.9% at 4c821f0), because a window now reaches a lane through the return stage. Every SRAM bank moved the same words as at 4c821f0 (frame 4: 1,423,380, 1,420,335 and 1,419,965 words at the pins, 56.8% to 56.9% of 2,500,248 SRAM cycles), with no 100 µs window above 72.7%. The coarse unit took 20,318 cycles for its shortest block row and at most 20,812 for a row after row 0, and row 0 at most 25,661. Each testbench ended with `full: 46 passed, 0 failed`, and these checks include the store overwrite flag and count at every closing record and the frame, broken-frame, parity and loss counters (5, 0, 0, 0).

Only `edge_128` was run at full length, with one oscillator offset (50 ppm slow).
