# Lower-rung search quality at d201f6d

The shared search (coarse, mid and full steps on the top rung, then the broadcast and the ±4 step on each lower rung) is compared with an independent exhaustive search of each lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). The independent search skips candidates that leave the stored picture and takes the smallest 16×16 SAD of every block. Both totals run over every clean frame that has a reference. A rung passes when the shared total is at most 3% above the independent one.

The run took 2.5 minutes on 14 processes, after the frames were checked against the SHA-256 hashes of the frozen manifest. Worst 10% gives the part of the excess SAD that falls on the worst tenth of the blocks. Border blocks are those whose true match (found by following the camera of the sequence's recipe) leaves the active picture, so that both searches can only find chance matches there, and a scene cut makes every block of its frame a border block. The last two columns split the excess between the border blocks and the others, in percent of the independent total, so they add up to the ratio minus one.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% | Border blocks | Excess on them | Excess elsewhere |
|---|---|---|---|---|---|---|---|---|---|
| pan_slow | 1 | 1,901,330 | 1,733,047 | 1.0971 | FAIL | 100% | 248 of 7,200 | 2.86% | 6.85% |
| pan_slow | 2 | 2,370,373 | 2,255,265 | 1.0510 | FAIL | 100% | 304 of 4,080 | 2.89% | 2.21% |
| pan_slow | 3 | 852,030 | 830,546 | 1.0259 | pass | 100% | 202 of 1,840 | 1.04% | 1.55% |
| pan_fast | 1 | 3,379,672 | 2,996,810 | 1.1278 | FAIL | 100% | 578 of 7,200 | 11.08% | 1.69% |
| pan_fast | 2 | 3,391,461 | 3,142,912 | 1.0791 | FAIL | 100% | 368 of 4,080 | 7.33% | 0.58% |
| pan_fast | 3 | 1,461,008 | 1,349,249 | 1.0828 | FAIL | 100% | 244 of 1,840 | 6.94% | 1.34% |
| zoom_in | 1 | 4,690,586 | 4,088,803 | 1.1472 | FAIL | 100% | 968 of 7,200 | 11.84% | 2.88% |
| zoom_in | 2 | 3,505,464 | 2,992,354 | 1.1715 | FAIL | 100% | 608 of 4,080 | 14.24% | 2.91% |
| zoom_in | 3 | 2,078,366 | 1,844,752 | 1.1266 | FAIL | 100% | 320 of 1,840 | 10.45% | 2.22% |
| zoom_out | 1 | 2,810,411 | 2,751,026 | 1.0216 | pass | 100% | 0 of 7,200 | 0.00% | 2.16% |
| zoom_out | 2 | 2,000,870 | 1,943,321 | 1.0296 | pass | 100% | 120 of 4,080 | 1.35% | 1.61% |
| zoom_out | 3 | 1,311,118 | 1,297,619 | 1.0104 | pass | 100% | 80 of 1,840 | 0.59% | 0.45% |
| cut | 1 | 12,024,111 | 10,192,095 | 1.1797 | FAIL | 54% | 3,724 of 7,200 | 17.97% | 0.00% |
| cut | 2 | 7,742,451 | 5,933,546 | 1.3049 | FAIL | 53% | 2,133 of 4,080 | 30.49% | 0.00% |
| cut | 3 | 4,782,313 | 4,026,344 | 1.1878 | FAIL | 53% | 982 of 1,840 | 18.78% | 0.00% |
| noise | 1 | 5,113,282 | 4,993,892 | 1.0239 | pass | 100% | 248 of 7,200 | 0.66% | 1.73% |
| noise | 2 | 1,931,897 | 1,771,965 | 1.0903 | FAIL | 100% | 186 of 4,080 | 3.40% | 5.62% |
| noise | 3 | 1,490,579 | 1,453,162 | 1.0257 | pass | 100% | 124 of 1,840 | 0.24% | 2.34% |
| still | 1 | 0 | 0 | 1.0000 | pass | 0% | 0 of 7,200 | - | - |
| still | 2 | 0 | 0 | 1.0000 | pass | 0% | 120 of 4,080 | - | - |
| still | 3 | 0 | 0 | 1.0000 | pass | 0% | 80 of 1,840 | - | - |
| flat | 1 | 212,028 | 118,546 | 1.7886 | FAIL | 100% | 124 of 7,200 | 2.78% | 76.08% |
| flat | 2 | 317,891 | 222,586 | 1.4282 | FAIL | 100% | 212 of 4,080 | 0.00% | 42.81% |
| flat | 3 | 86,403 | 56,297 | 1.5348 | FAIL | 100% | 141 of 1,840 | 1.22% | 52.25% |
| edge_128 | 1 | 6,727,617 | 5,330,580 | 1.2621 | FAIL | 84% | 1,428 of 7,200 | 16.08% | 10.13% |
| edge_128 | 2 | 2,947,509 | 1,932,646 | 1.5251 | FAIL | 87% | 832 of 4,080 | 32.29% | 20.22% |
| edge_128 | 3 | 2,754,385 | 2,287,321 | 1.2042 | FAIL | 86% | 434 of 1,840 | 11.44% | 8.98% |

Per frame:

| Sequence | Frame | Rung | Shared | Independent | Ratio |
|---|---|---|---|---|---|
| pan_slow | 1 | 1 | 302,890 | 198,076 | 1.5292 |
| pan_slow | 2 | 1 | 1,598,440 | 1,534,971 | 1.0413 |
| pan_slow | 1 | 2 | 1,195,682 | 1,133,342 | 1.0550 |
| pan_slow | 2 | 2 | 1,174,691 | 1,121,923 | 1.0470 |
| pan_slow | 1 | 3 | 146,996 | 133,883 | 1.0979 |
| pan_slow | 2 | 3 | 705,034 | 696,663 | 1.0120 |
| pan_fast | 1 | 1 | 1,695,883 | 1,508,645 | 1.1241 |
| pan_fast | 2 | 1 | 1,683,789 | 1,488,165 | 1.1315 |
| pan_fast | 1 | 2 | 1,707,110 | 1,582,120 | 1.0790 |
| pan_fast | 2 | 2 | 1,684,351 | 1,560,792 | 1.0792 |
| pan_fast | 1 | 3 | 729,746 | 668,909 | 1.0909 |
| pan_fast | 2 | 3 | 731,262 | 680,340 | 1.0748 |
| zoom_in | 1 | 1 | 2,274,445 | 1,978,904 | 1.1493 |
| zoom_in | 2 | 1 | 2,416,141 | 2,109,899 | 1.1451 |
| zoom_in | 1 | 2 | 1,665,128 | 1,451,519 | 1.1472 |
| zoom_in | 2 | 2 | 1,840,336 | 1,540,835 | 1.1944 |
| zoom_in | 1 | 3 | 1,006,030 | 900,252 | 1.1175 |
| zoom_in | 2 | 3 | 1,072,336 | 944,500 | 1.1353 |
| zoom_out | 1 | 1 | 1,438,622 | 1,400,757 | 1.0270 |
| zoom_out | 2 | 1 | 1,371,789 | 1,350,269 | 1.0159 |
| zoom_out | 1 | 2 | 1,002,524 | 982,215 | 1.0207 |
| zoom_out | 2 | 2 | 998,346 | 961,106 | 1.0387 |
| zoom_out | 1 | 3 | 658,285 | 655,682 | 1.0040 |
| zoom_out | 2 | 3 | 652,833 | 641,937 | 1.0170 |
| cut | 1 | 1 | 10,430,699 | 8,622,796 | 1.2097 |
| cut | 2 | 1 | 1,593,412 | 1,569,299 | 1.0154 |
| cut | 1 | 2 | 7,521,985 | 5,764,323 | 1.3049 |
| cut | 2 | 2 | 220,466 | 169,223 | 1.3028 |
| cut | 1 | 3 | 4,077,691 | 3,335,298 | 1.2226 |
| cut | 2 | 3 | 704,622 | 691,046 | 1.0196 |
| noise | 1 | 1 | 2,544,725 | 2,497,183 | 1.0190 |
| noise | 2 | 1 | 2,568,557 | 2,496,709 | 1.0288 |
| noise | 1 | 2 | 947,987 | 883,295 | 1.0732 |
| noise | 2 | 2 | 983,910 | 888,670 | 1.1072 |
| noise | 1 | 3 | 748,272 | 728,816 | 1.0267 |
| noise | 2 | 3 | 742,307 | 724,346 | 1.0248 |
| still | 1 | 1 | 0 | 0 | 1.0000 |
| still | 2 | 1 | 0 | 0 | 1.0000 |
| still | 1 | 2 | 0 | 0 | 1.0000 |
| still | 2 | 2 | 0 | 0 | 1.0000 |
| still | 1 | 3 | 0 | 0 | 1.0000 |
| still | 2 | 3 | 0 | 0 | 1.0000 |
| flat | 1 | 1 | 0 | 0 | 1.0000 |
| flat | 2 | 1 | 212,028 | 118,546 | 1.7886 |
| flat | 1 | 2 | 0 | 0 | 1.0000 |
| flat | 2 | 2 | 317,891 | 222,586 | 1.4282 |
| flat | 1 | 3 | 0 | 0 | 1.0000 |
| flat | 2 | 3 | 86,403 | 56,297 | 1.5348 |
| edge_128 | 1 | 1 | 3,221,767 | 2,631,949 | 1.2241 |
| edge_128 | 2 | 1 | 3,505,850 | 2,698,631 | 1.2991 |
| edge_128 | 1 | 2 | 1,472,283 | 956,812 | 1.5387 |
| edge_128 | 2 | 2 | 1,475,226 | 975,834 | 1.5118 |
| edge_128 | 1 | 3 | 1,392,015 | 1,153,011 | 1.2073 |
| edge_128 | 2 | 3 | 1,362,370 | 1,134,310 | 1.2011 |
