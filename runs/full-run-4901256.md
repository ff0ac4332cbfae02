# Full-length 1080p60 run at 4901256

`make full-run` was rerun at 4901256, whose RTL is that of 8d06053. Since the run of `runs/full-run-38292ef.md` it adds the write-bus register toward the bank ports, the core's per-unit reset copies and the SRAM controllers' reset copies built as flip-flops with a synchronous set. The setup, the sequence and the checks are those of `runs/full-run-4c821f0.md`. Both variants passed every check, and every vector record and closing record matched the model of the same commit. The target took 6 minutes beside three place-and-route jobs.

```
full A: worst latency field 45090 cycles (0.501 ms), target 180000, limit 360000, worst wire time 0.507 ms
full A: 46 passed, 0 failed
full B: worst latency field 44812 cycles (0.498 ms), target 180000, limit 360000, worst wire time 0.517 ms
full B: 46 passed, 0 failed
```

| Frame | A latency (cycles) | A last packet (ms) | B latency (cycles) | B last packet (ms) |
|---|---|---|---|---|
| 0 | 3 | 0.001 | 3 | 0.001 |
| 1 | 44,606 | 0.501 | 44,619 | 0.516 |
| 2 | 45,090 | 0.507 | 44,671 | 0.513 |
| 3 | 44,684 | 0.502 | 44,373 | 0.510 |
| 4 | 45,069 | 0.505 | 44,812 | 0.517 |

The latency field and the probe agreed to the cycle in every frame. The lanes were occupied for 81.6% to 81.8% of the lane cycles in every searched frame, as at 38292ef, so the register on the write bus costs no measurable lane time. Each SRAM bank moved the same words as before (frame 4: 1,423,380, 1,420,335 and 1,419,965 words at the pins, 56.8% to 56.9% of 2,500,248 SRAM cycles), with no 100 µs window above 71.9%. The coarse unit took at most 20,792 cycles for a block row after row 0.
