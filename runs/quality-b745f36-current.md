# Lower-rung search quality at b745f36

The shared search (coarse, mid and full steps on the top rung, then the broadcast and the ±4 step on each lower rung) is compared with an independent exhaustive search of each lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). The independent search skips candidates that leave the stored picture and takes the smallest 16×16 SAD of every block. Both totals run over every clean frame that has a reference. A rung passes when the shared total is at most 3% above the independent one.

The run took 2.0 minutes on 14 processes, after the frames were checked against the SHA-256 hashes of the frozen manifest. Worst 10% gives the part of the excess SAD that falls on the worst tenth of the blocks. Border blocks are those whose true match (found by following the camera of the sequence's recipe) leaves the active picture, so that both searches can only find chance matches there, and a scene cut makes every block of its frame a border block. The last two columns split the excess between the border blocks and the others, in percent of the independent total, so they add up to the ratio minus one.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% | Border blocks | Excess on them | Excess elsewhere |
|---|---|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 3,839,563 | 1,733,047 | 2.2155 | FAIL | 79% | 248 of 7,200 | 5.04% | 116.51% |
| pan_slow | 2 | 3,665,091 | 2,255,265 | 1.6251 | FAIL | 84% | 304 of 4,080 | 7.10% | 55.42% |
| pan_slow | 3 | 1,520,220 | 830,546 | 1.8304 | FAIL | 93% | 202 of 1,840 | 8.79% | 74.24% |
| pan_fast | 1 | 3,628,572 | 2,996,810 | 1.2108 | FAIL | 100% | 578 of 7,200 | 8.24% | 12.84% |
| pan_fast | 2 | 3,755,386 | 3,142,912 | 1.1949 | FAIL | 100% | 368 of 4,080 | 9.73% | 9.76% |
| pan_fast | 3 | 1,652,538 | 1,349,249 | 1.2248 | FAIL | 100% | 244 of 1,840 | 8.80% | 13.68% |
| zoom_in | 1 | 5,000,777 | 4,088,803 | 1.2230 | FAIL | 99% | 968 of 7,200 | 7.63% | 14.67% |
| zoom_in | 2 | 4,071,854 | 2,992,354 | 1.3608 | FAIL | 88% | 608 of 4,080 | 15.34% | 20.74% |
| zoom_in | 3 | 2,374,478 | 1,844,752 | 1.2872 | FAIL | 87% | 320 of 1,840 | 10.92% | 17.79% |
| zoom_out | 1 | 3,742,607 | 2,751,026 | 1.3604 | FAIL | 100% | 0 of 7,200 | 0.00% | 36.04% |
| zoom_out | 2 | 2,895,241 | 1,943,321 | 1.4898 | FAIL | 100% | 120 of 4,080 | 6.47% | 42.52% |
| zoom_out | 3 | 1,738,401 | 1,297,619 | 1.3397 | FAIL | 100% | 80 of 1,840 | 3.50% | 30.47% |
| cut | 1 | 11,440,225 | 10,192,095 | 1.1225 | FAIL | 60% | 3,724 of 7,200 | 12.25% | 0.00% |
| cut | 2 | 7,749,532 | 5,933,546 | 1.3061 | FAIL | 53% | 2,133 of 4,080 | 30.61% | 0.00% |
| cut | 3 | 4,770,158 | 4,026,344 | 1.1847 | FAIL | 52% | 982 of 1,840 | 18.47% | 0.00% |
| noise | 1 | 6,612,872 | 4,993,892 | 1.3242 | FAIL | 81% | 248 of 7,200 | 1.08% | 31.34% |
| noise | 2 | 3,628,198 | 1,771,965 | 2.0476 | FAIL | 73% | 186 of 4,080 | 8.33% | 96.42% |
| noise | 3 | 2,274,452 | 1,453,162 | 1.5652 | FAIL | 76% | 124 of 1,840 | 4.98% | 51.54% |
| still | 1 | 0 | 0 | 1.0000 | pass | 0% | 0 of 7,200 | - | - |
| still | 2 | 0 | 0 | 1.0000 | pass | 0% | 120 of 4,080 | - | - |
| still | 3 | 0 | 0 | 1.0000 | pass | 0% | 80 of 1,840 | - | - |
| flat | 1 | 212,017 | 118,546 | 1.7885 | FAIL | 100% | 124 of 7,200 | 2.78% | 76.07% |
| flat | 2 | 295,464 | 222,586 | 1.3274 | FAIL | 100% | 212 of 4,080 | 0.00% | 32.74% |
| flat | 3 | 86,403 | 56,297 | 1.5348 | FAIL | 100% | 141 of 1,840 | 1.22% | 52.25% |
| edge_128 | 1 | 5,950,372 | 5,330,580 | 1.1163 | FAIL | 93% | 1,428 of 7,200 | 11.94% | -0.31% |
| edge_128 | 2 | 2,685,528 | 1,932,646 | 1.3896 | FAIL | 90% | 832 of 4,080 | 38.96% | 0.00% |
| edge_128 | 3 | 2,561,973 | 2,287,321 | 1.1201 | FAIL | 92% | 434 of 1,840 | 12.01% | 0.00% |

The model is the one of b745f36 with every rule option off, run as

```
cd model
PYTHONPATH=. /usr/bin/python3 tools/quality.py --build ../build/quality --attempt current
```

## Result

The totals are exactly those of the record at 9f12598. This run adds the split of the excess between border blocks and the rest, so it serves as the reference for the three rule attempts (quality-5f0258f-1.md, quality-5f0258f-2.md and quality-c46cae7-3.md, compared in quality-rules.md).

Most sequences lose far more outside the border blocks than on them (up to 117% on pan_slow rung 1), which is the loss from chance matches and from the single broadcast source described at 9f12598. Only cut and edge_128 lose nearly all of their excess on border blocks.

On edge_128 rung 1 the excess outside the border blocks is negative (−0.31%). There the shared search finds a lower SAD than the independent one on 345 blocks of the two frames, all with a vector beyond ±85 pixels. The top-rung vector of a 128-pixel pan scales to 85 at 720p, and the ±4 step then reaches 89, past the range of the independent search.

## Per frame

| Sequence | Frame | Rung | Shared | Independent | Ratio |
|---|---|---|---|---|---|
| pan_slow | 1 | 1 | 1,489,938 | 198,076 | 7.5221 |
| pan_slow | 2 | 1 | 2,349,625 | 1,534,971 | 1.5307 |
| pan_slow | 1 | 2 | 1,958,210 | 1,133,342 | 1.7278 |
| pan_slow | 2 | 2 | 1,706,881 | 1,121,923 | 1.5214 |
| pan_slow | 1 | 3 | 594,035 | 133,883 | 4.4370 |
| pan_slow | 2 | 3 | 926,185 | 696,663 | 1.3295 |
| pan_fast | 1 | 1 | 1,797,219 | 1,508,645 | 1.1913 |
| pan_fast | 2 | 1 | 1,831,353 | 1,488,165 | 1.2306 |
| pan_fast | 1 | 2 | 1,897,108 | 1,582,120 | 1.1991 |
| pan_fast | 2 | 2 | 1,858,278 | 1,560,792 | 1.1906 |
| pan_fast | 1 | 3 | 814,074 | 668,909 | 1.2170 |
| pan_fast | 2 | 3 | 838,464 | 680,340 | 1.2324 |
| zoom_in | 1 | 1 | 2,408,403 | 1,978,904 | 1.2170 |
| zoom_in | 2 | 1 | 2,592,374 | 2,109,899 | 1.2287 |
| zoom_in | 1 | 2 | 1,968,058 | 1,451,519 | 1.3559 |
| zoom_in | 2 | 2 | 2,103,796 | 1,540,835 | 1.3654 |
| zoom_in | 1 | 3 | 1,143,233 | 900,252 | 1.2699 |
| zoom_in | 2 | 3 | 1,231,245 | 944,500 | 1.3036 |
| zoom_out | 1 | 1 | 1,940,595 | 1,400,757 | 1.3854 |
| zoom_out | 2 | 1 | 1,802,012 | 1,350,269 | 1.3346 |
| zoom_out | 1 | 2 | 1,435,496 | 982,215 | 1.4615 |
| zoom_out | 2 | 2 | 1,459,745 | 961,106 | 1.5188 |
| zoom_out | 1 | 3 | 885,096 | 655,682 | 1.3499 |
| zoom_out | 2 | 3 | 853,305 | 641,937 | 1.3293 |
| cut | 1 | 1 | 9,850,600 | 8,622,796 | 1.1424 |
| cut | 2 | 1 | 1,589,625 | 1,569,299 | 1.0130 |
| cut | 1 | 2 | 7,488,948 | 5,764,323 | 1.2992 |
| cut | 2 | 2 | 260,584 | 169,223 | 1.5399 |
| cut | 1 | 3 | 4,032,889 | 3,335,298 | 1.2092 |
| cut | 2 | 3 | 737,269 | 691,046 | 1.0669 |
| noise | 1 | 1 | 3,202,304 | 2,497,183 | 1.2824 |
| noise | 2 | 1 | 3,410,568 | 2,496,709 | 1.3660 |
| noise | 1 | 2 | 1,723,878 | 883,295 | 1.9516 |
| noise | 2 | 2 | 1,904,320 | 888,670 | 2.1429 |
| noise | 1 | 3 | 1,130,513 | 728,816 | 1.5512 |
| noise | 2 | 3 | 1,143,939 | 724,346 | 1.5793 |
| still | 1 | 1 | 0 | 0 | 1.0000 |
| still | 2 | 1 | 0 | 0 | 1.0000 |
| still | 1 | 2 | 0 | 0 | 1.0000 |
| still | 2 | 2 | 0 | 0 | 1.0000 |
| still | 1 | 3 | 0 | 0 | 1.0000 |
| still | 2 | 3 | 0 | 0 | 1.0000 |
| flat | 1 | 1 | 0 | 0 | 1.0000 |
| flat | 2 | 1 | 212,017 | 118,546 | 1.7885 |
| flat | 1 | 2 | 0 | 0 | 1.0000 |
| flat | 2 | 2 | 295,464 | 222,586 | 1.3274 |
| flat | 1 | 3 | 0 | 0 | 1.0000 |
| flat | 2 | 3 | 86,403 | 56,297 | 1.5348 |
| edge_128 | 1 | 1 | 2,915,846 | 2,631,949 | 1.1079 |
| edge_128 | 2 | 1 | 3,034,526 | 2,698,631 | 1.1245 |
| edge_128 | 1 | 2 | 1,347,821 | 956,812 | 1.4087 |
| edge_128 | 2 | 2 | 1,337,707 | 975,834 | 1.3708 |
| edge_128 | 1 | 3 | 1,316,953 | 1,153,011 | 1.1422 |
| edge_128 | 2 | 3 | 1,245,020 | 1,134,310 | 1.0976 |
