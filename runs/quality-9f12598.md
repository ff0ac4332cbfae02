# Lower-rung search quality at 9f12598

The shared search (coarse, mid and full steps on the top rung, then the broadcast and the ±4 step on each lower rung) is compared with an independent exhaustive search of each lower rung over ±round(128·n/d) pixels (±85 at 720p, ±64 at 540p, ±43 at 360p). The independent search skips candidates that leave the stored picture and takes the smallest 16×16 SAD of every block. Both totals run over every clean frame that has a reference. A rung passes when the shared total is at most 3% above the independent one.

The run took 4.8 minutes on 14 processes, after the frames were checked against the SHA-256 hashes of the frozen manifest. The last column gives the part of the excess SAD that falls on the worst tenth of the blocks.

| Sequence | Rung | Shared total SAD | Independent total SAD | Ratio | Result | Worst 10% |
|---|---|---|---|---|---|---|
| pan_slow | 1 | 3,839,563 | 1,733,047 | 2.2155 | FAIL | 79% |
| pan_slow | 2 | 3,665,091 | 2,255,265 | 1.6251 | FAIL | 84% |
| pan_slow | 3 | 1,520,220 | 830,546 | 1.8304 | FAIL | 93% |
| pan_fast | 1 | 3,628,572 | 2,996,810 | 1.2108 | FAIL | 100% |
| pan_fast | 2 | 3,755,386 | 3,142,912 | 1.1949 | FAIL | 100% |
| pan_fast | 3 | 1,652,538 | 1,349,249 | 1.2248 | FAIL | 100% |
| zoom_in | 1 | 5,000,777 | 4,088,803 | 1.2230 | FAIL | 99% |
| zoom_in | 2 | 4,071,854 | 2,992,354 | 1.3608 | FAIL | 88% |
| zoom_in | 3 | 2,374,478 | 1,844,752 | 1.2872 | FAIL | 87% |
| zoom_out | 1 | 3,742,607 | 2,751,026 | 1.3604 | FAIL | 100% |
| zoom_out | 2 | 2,895,241 | 1,943,321 | 1.4898 | FAIL | 100% |
| zoom_out | 3 | 1,738,401 | 1,297,619 | 1.3397 | FAIL | 100% |
| cut | 1 | 11,440,225 | 10,192,095 | 1.1225 | FAIL | 60% |
| cut | 2 | 7,749,532 | 5,933,546 | 1.3061 | FAIL | 53% |
| cut | 3 | 4,770,158 | 4,026,344 | 1.1847 | FAIL | 52% |
| noise | 1 | 6,612,872 | 4,993,892 | 1.3242 | FAIL | 81% |
| noise | 2 | 3,628,198 | 1,771,965 | 2.0476 | FAIL | 73% |
| noise | 3 | 2,274,452 | 1,453,162 | 1.5652 | FAIL | 76% |
| still | 1 | 0 | 0 | 1.0000 | pass | 0% |
| still | 2 | 0 | 0 | 1.0000 | pass | 0% |
| still | 3 | 0 | 0 | 1.0000 | pass | 0% |
| flat | 1 | 212,017 | 118,546 | 1.7885 | FAIL | 100% |
| flat | 2 | 295,464 | 222,586 | 1.3274 | FAIL | 100% |
| flat | 3 | 86,403 | 56,297 | 1.5348 | FAIL | 100% |
| edge_128 | 1 | 5,950,372 | 5,330,580 | 1.1163 | FAIL | 93% |
| edge_128 | 2 | 2,685,528 | 1,932,646 | 1.3896 | FAIL | 90% |
| edge_128 | 3 | 2,561,973 | 2,287,321 | 1.1201 | FAIL | 92% |

## Result

Only the still sequence passes, on all three rungs with a total of zero on both sides. This also shows that the padding rule gives a zero-vector SAD of zero on the last block row. The other 24 rungs miss the 3% bar by 12% to 122%. In most of them the worst tenth of the blocks carries more than three quarters of the excess, so the loss comes from blocks with a wrong vector rather than from a small error everywhere. The tool ended with these lines:

```
edge_128 rung 3: shared 2561973 independent 2287321 ratio 1.1201
record written to runs/quality-9f12598.md, 24 of 27 rungs above 1.03
```

## Causes

The main cause is the coarse step. A diagnostic run of the model on pan_slow frame 1 (camera motion (6, −3), which is (1.5, −0.75) at L2) gave a wrong full-step vector on 15.5% of the inner top-rung blocks. For 99.9% of those the coarse vector lies more than 2 L2 pixels from the motion, and in every such block its SAD is no higher than the best of the four integer candidates around the motion. On block (3, 1), for example, the coarse step picks (18, 0) with SAD 56, while (2, −1) gives 58 and (1, −1) gives 69. A 4×4 L2 block of a smooth picture holds too little detail, and when the motion is not a multiple of 4 pixels the error at the true position is as large as a chance match somewhere in the ±32 range. The mid and full steps search only ±4 around the doubled vector and cannot recover, and every lower-rung block that takes its vector from such a block inherits it. The same run gave 11.2% wrong blocks on pan_slow frame 2, 7.3% and 7.7% on pan_fast and 28% and 30% on noise. On edge_128 most of the 16% are blocks whose true match lies outside the picture. The model follows the specified rules here, so this is a property of the search and not a model error.

The second cause is the broadcast from one top-rung block. A 720p block covers 24×24 top-rung pixels and a 360p block 48×48, but each takes the vector of a single top block. In flat frame 2 the grey top blocks keep the zero predictor because every candidate has SAD 0, while the lower-rung block around them reaches an object edge that moved by (9, −5), which is (6, −3.3) at 720p and out of reach of the ±4 step around zero. The zooms suffer in the same way where the motion changes across a lower-rung block.

The cut sequence has no motion to find in frame 1. The exhaustive search takes the smallest of 29,241 chance SADs for each 720p block and the shared search tries 81, so its ratio (1.14 to 1.30 on that frame) measures chance rather than search quality.

## Fix

Nothing was changed, because the search rules are fixed in the specification and the sequences are frozen. A fix needs a change of the search rules and a new review. Candidates are a coarse cost over a wider L2 area or with a bias toward the predictor (first cause), and more than one broadcast centre for each lower-rung block (second cause). Until then the requirement stays listed as missed.

## Not checked

Only variant A totals are compared, because the requirement names the 16×16 search. The full set runs through the model alone, not through the RTL.


Per frame:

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
