# Triggers after the end of their segment: the record engine out of context, commits f48b64f to 0b2420b

The record engine now keeps the segment before the latest end and judges a trigger of it
against that segment whenever it comes (acquisition chapter, Triggers after the end of
their segment). The first version of the change (commit f48b64f) passed the acquisition
unit tests and the top-level cases of the change, but `make acq-ooc` gave `acq_record`
alone 76.14, 90.01 and 89.85 MHz and the whole unit's clk_dsp 75.68, 71.13 and 80.57 MHz
on seeds 1 to 3, against 126.18, 121.74 and 130.06 and 105.88, 104.24 and 87.04 MHz for
the RTL of the last release (commit 47f1b7f). The commits after it move the new decisions
off the paths that the reports named, one at a time. Each row is `acq_record` alone,
synthesized as `make acq-ooc` does and placed and routed out of context at 133 MHz with
`nextpnr-ecp5 --out-of-context --threads 1`, from a script outside the tree.

| commit | change | seed 1 | seed 2 | seed 3 | worst path |
|---|---|---|---|---|---|
| f48b64f | first version | 76.14 | 90.01 | 89.85 | `trig_accept` through the gap test of the take decision into the acceptance |
| 19a4cc7 | no acceptance in the clock of an end | 88.23 | 85.73 | | the take decision into the 63-bit count of words written since the end |
| fb17e1d | count from the registered emit, parallel offset differences | 85.26 | 79.18 | | acceptance decode, class of the ended segment, into the late counter's adder |
| 525892d | trigger fields loaded on every waiting clock | 92.59 | 87.22 | | the take decision into the placed region's offset |
| c41f8d5 | ended segment kept a clock after the end, from copies | 86.54 | 92.40 | | `fault_handled` through the acceptance decode into the late counter |
| a4c3c8a | late count a clock late, re-arm sums a clock ahead | 80.74 | 86.78 | | the acceptance decode into `rearm_output` |
| 3a8b66a | re-arm point taken a clock after the acceptance | 81.91 | 95.22 | | `fault_handled` through the acceptance decode into a clock enable |
| 173687a | acceptance classes registered a stage ahead | 94.59 | 91.87 | 88.67 | the re-arm compare of a whole record into `rearm_output` |
| 6f6ed2d | that compare registered | 101.92 | 95.33 | 94.75 | the bound compare, and the take and emit decision into the write offset |
| a03ff32 | write increment beside the offset, bound a clock ahead | 104.66 | 100.50 | 101.19 | a placed region's offset difference into the write offset |
| a32bd2e | the offset after it from its own differences | 90.74 | 96.80 | 98.09 | the take and emit decision into the write offset |
| 7dfa2c9 | write offset applies the word of the clock before | 108.81 | 117.00 | 108.05 | the state decode of the placement overrides into the write offset, and the overrange compares |
| a9ea950 | those compares a clock ahead, overrides without the state | 113.96 | 109.77 | 107.76 | the suspect walk's hold, from the state, into the walk's enables |
| 8637e9d | the walk's hold a clock late | 100.12 | 103.75 | 108.19 | the state decode of the placement overrides, and the acceptance into `record_ratio` |
| 214e489 | region start and placement reset registered, ratio of an ended record a clock late | 113.53 | 110.74 | 108.14 | the withdrawal into `record_ratio`, the bound compare, the address sum |
| fce9047 | address sum in the staging clock, bound compare in two steps | 112.55 | 117.33 | 107.48 | |
| a8d9e38 | one-hot state encoding | 121.83 | 110.45 | 119.09 | the take and emit decision, `fault_handled` into the acceptance compares |
| 6308f08 | fit of each acceptance path registered | 111.38 | 121.52 | | the emit decision into the last word's enables |
| 0b2420b | last word taken from the registered emit | 115.04 | 114.81 | 115.04 | |

The last two did not lift the figures and commit f2e89fd takes the RTL back to that of
commit a8d9e38, which is the RTL of the release run (`runs/2026-12-25-b-release`). On
commit a8d9e38 `make acq-ooc` gives the whole unit clk_dsp 103.67, 107.07 and
109.33 MHz on seeds 1 to 3 (known issue T4).

A release run of commit 8637e9d was started and stopped during routing, when the placer
estimated clk_dsp at 60.68 to 63.98 MHz on the four seeds, to free its cores for the
steps above. It has no routed figures.

```
Info: Max frequency for clock 'clk': 108.81 MHz (FAIL at 133.00 MHz)   (7dfa2c9, seed 1)
Info: Max frequency for clock 'clk': 117.00 MHz (FAIL at 133.00 MHz)   (7dfa2c9, seed 2)
Info: Max frequency for clock 'clk': 108.05 MHz (FAIL at 133.00 MHz)   (7dfa2c9, seed 3)
```

## Cause and fix

The change added three kinds of decision to paths that were already the engine's longest
(known issue T1): the class of a trigger (ended segment, older segment, next segment) and
its late test in the acceptance decode, the withdrawal and the placed region in the take
decision, and the kept segment's capture behind the end decode. Each report named one of
them. The acceptance decode drove several hundred enables, so the fields of the candidate
trigger are now loaded on every waiting clock and kept by the clock that accepts it, the
re-arm point is picked while waiting and taken a clock later, the classes and the tag
compares are registered a stage ahead, and the late count steps a clock after its
decision. The end decode drove the capture of the kept segment, which is now loaded a clock
later from copies. The emit decision drove the write offset's 80 flops, and the offset now
takes each word a clock after its emit, with the place of the word formed from the
registered emit. Every step passed the 50 acquisition unit tests before it was placed.

## Not run

The whole unit (`acq_manager`) was placed for commits f48b64f, a4c3c8a (clk_dsp 86.15
and 90.86 MHz on seeds 1 and 2) and a8d9e38 only. No step was placed on more than three
seeds.
