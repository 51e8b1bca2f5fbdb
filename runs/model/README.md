# Model run

`make model-run` renders thirteen scenes at 320 x 240 (30 frames, unplug 34, four heads
each), writes their stimulus and expected output into `build/model/full/`, runs the
bit-exact model on the stimulus files it wrote and scores the results against the scene
truth. It then runs the twelve earlier variants on room_target, room_walk and fan, and the
five edge variants below on the ten edge scenes and fan. The run recorded here took
1,694 s on 6 processes of a shared machine (416 head jobs). `figures.json` beside this file
holds every count and is written by `model/itof/run.py`, as are the tables between the
markers. The target fails while a bar is missed, after writing both. In this run six bars
were missed, all of them the moving-edge bar of a new scene. The design here includes the
complement check described below.

<!-- figures begin: written by model/itof/run.py -->

Size full, 6 processes, 1694.4 s.

| Figure | Scene | Value | Bar | Met |
|---|---|---|---|---|
| Moving-edge pixels off by > 2%, corrected | approach_a | 3.34% of 1523801 | corrected <= half of uncorrected | yes |
| Moving-edge pixels off by > 2%, uncorrected | approach_a | 10.25%, ratio 0.326 | | |
| Still pixels off by > 2%, corrected | approach_a | 51400 of 5554781 | reported only | - |
| Pixels sent corrected with the motion flag clear | approach_a | 0.37% of 7078582 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | approach_b | 3.46% of 1014122 | corrected <= half of uncorrected | yes |
| Moving-edge pixels off by > 2%, uncorrected | approach_b | 9.20%, ratio 0.376 | | |
| Still pixels off by > 2%, corrected | approach_b | 65076 of 5683079 | reported only | - |
| Pixels sent corrected with the motion flag clear | approach_b | 0.29% of 6697201 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | band_a | 13.10% of 433860 | corrected <= half of uncorrected | no |
| Moving-edge pixels off by > 2%, uncorrected | band_a | 25.52%, ratio 0.513 | | |
| Still pixels off by > 2%, corrected | band_a | 46786 of 7096618 | reported only | - |
| Pixels sent corrected with the motion flag clear | band_a | 0.54% of 7530478 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | band_b | 26.00% of 213225 | corrected <= half of uncorrected | no |
| Moving-edge pixels off by > 2%, uncorrected | band_b | 50.95%, ratio 0.510 | | |
| Still pixels off by > 2%, corrected | band_b | 58064 of 7105800 | reported only | - |
| Pixels sent corrected with the motion flag clear | band_b | 0.55% of 7319025 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | fan | 69.80% of 251926 | reported only | - |
| Moving-edge pixels off by > 2%, uncorrected | fan | 82.37%, ratio 0.847 | | |
| Still pixels off by > 2%, corrected | fan | 317285 of 7254261 | reported only | - |
| Pixels sent corrected with the motion flag clear | fan | 8.29% of 7506187 | reported only | - |
| Fan pixels classed static, model full | fan | 100.00% of 627042 | >= 95% | yes |
| Fan pixels sent corrected with the motion flag clear | fan | 99.19% | reported only | - |
| Moving-edge pixels off by > 2%, corrected | fan_detuned | 73.11% of 298196 | reported only | - |
| Moving-edge pixels off by > 2%, uncorrected | fan_detuned | 82.89%, ratio 0.882 | | |
| Still pixels off by > 2%, corrected | fan_detuned | 282180 of 7207905 | reported only | - |
| Pixels sent corrected with the motion flag clear | fan_detuned | 6.74% of 7506101 | reported only | - |
| Fan pixels classed static, model full | fan_detuned | 81.53% of 627042 | < 95% (control) | yes |
| Fan pixels sent corrected with the motion flag clear | fan_detuned | 80.66% | reported only | - |
| Moving-edge pixels off by > 2%, corrected | lateral_a | 27.24% of 243106 | corrected <= half of uncorrected | no |
| Moving-edge pixels off by > 2%, uncorrected | lateral_a | 45.12%, ratio 0.604 | | |
| Still pixels off by > 2%, corrected | lateral_a | 51823 of 6836257 | reported only | - |
| Pixels sent corrected with the motion flag clear | lateral_a | 0.75% of 7079363 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | lateral_b | 27.95% of 196969 | corrected <= half of uncorrected | no |
| Moving-edge pixels off by > 2%, uncorrected | lateral_b | 47.87%, ratio 0.584 | | |
| Still pixels off by > 2%, corrected | lateral_b | 62699 of 6687434 | reported only | - |
| Pixels sent corrected with the motion flag clear | lateral_b | 0.70% of 6884403 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | retreat_a | 2.29% of 1418382 | corrected <= half of uncorrected | no |
| Moving-edge pixels off by > 2%, uncorrected | retreat_a | 4.53%, ratio 0.505 | | |
| Still pixels off by > 2%, corrected | retreat_a | 53778 of 5628897 | reported only | - |
| Pixels sent corrected with the motion flag clear | retreat_a | 0.41% of 7047279 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | retreat_b | 1.97% of 1049528 | corrected <= half of uncorrected | no |
| Moving-edge pixels off by > 2%, uncorrected | retreat_b | 3.01%, ratio 0.655 | | |
| Still pixels off by > 2%, corrected | retreat_b | 66534 of 5653531 | reported only | - |
| Pixels sent corrected with the motion flag clear | retreat_b | 0.37% of 6703059 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | room_target | 15.39% of 424193 | corrected <= half of uncorrected | yes |
| Moving-edge pixels off by > 2%, uncorrected | room_target | 33.86%, ratio 0.455 | | |
| Still pixels off by > 2%, corrected | room_target | 44689 of 7123606 | reported only | - |
| Pixels sent corrected with the motion flag clear | room_target | 0.57% of 7547799 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | room_walk | 10.05% of 394257 | corrected <= half of uncorrected | yes |
| Moving-edge pixels off by > 2%, uncorrected | room_walk | 22.91%, ratio 0.439 | | |
| Still pixels off by > 2%, corrected | room_walk | 61151 of 6934780 | reported only | - |
| Pixels sent corrected with the motion flag clear | room_walk | 0.41% of 7329037 | reported only | - |
| Moving-edge pixels off by > 2%, corrected | unplug | 13.90% of 465279 | reported only | - |
| Moving-edge pixels off by > 2%, uncorrected | unplug | 31.94%, ratio 0.435 | | |
| Still pixels off by > 2%, corrected | unplug | 40783 of 6525898 | reported only | - |
| Pixels sent corrected with the motion flag clear | unplug | 0.60% of 6991177 | reported only | - |
| Frames from clock return to a full model | unplug | 5, 5, 5, 5 | <= 10 | yes |

Moving-edge ratio (corrected share over uncorrected share) of every head:

| Scene | Set | Scene ratio | Head 0 | Head 1 | Head 2 | Head 3 | Uncorrected share by head |
|---|---|---|---|---|---|---|---|
| room_target | tuning | 0.455 | 0.417 | 0.459 | 0.449 | 0.535 | 62.03%, 66.79%, 48.58%, 8.90% |
| approach_a | tuning | 0.326 | 0.329 | 0.480 | 0.556 | 0.302 | 1.12%, 1.57%, 3.00%, 41.02% |
| retreat_a | tuning | 0.505 | 0.465 | 0.688 | 0.584 | 0.461 | 1.32%, 1.58%, 3.53%, 15.08% |
| lateral_a | tuning | 0.604 | 0.563 | 0.537 | 0.597 | 0.688 | 40.96%, 41.09%, 44.89%, 52.85% |
| band_a | tuning | 0.513 | 0.532 | 0.471 | 0.539 | 0.441 | 41.19%, 49.47%, 53.45%, 3.24% |
| room_walk | report | 0.439 | 0.665 | 0.421 | 0.455 | 0.377 | 8.59%, 47.85%, 48.82%, 23.51% |
| approach_b | report | 0.376 | 0.660 | 0.470 | 0.517 | 0.340 | 2.71%, 1.13%, 5.86%, 24.56% |
| retreat_b | report | 0.655 | 0.358 | 0.604 | 0.586 | 0.788 | 1.86%, 1.67%, 3.16%, 5.24% |
| lateral_b | report | 0.584 | 0.517 | 0.462 | 0.607 | 0.647 | 37.70%, 38.60%, 46.74%, 65.22% |
| band_b | report | 0.510 | 0.463 | 0.588 | 0.401 | 0.593 | 47.00%, 53.26%, 58.04%, 45.50% |

Corrected moving-edge pixels in error, by cause, as a share of the uncorrected ones (the four add up to the ratio):

| Scene | Head | Uncorrected in error | Full solve sent | Arrived at subframe 7 | Wrong interval | Other |
|---|---|---|---|---|---|---|
| room_target | 0 | 45216 | 0.078 | 0.262 | 0.032 | 0.045 |
| room_target | 1 | 57196 | 0.025 | 0.214 | 0.181 | 0.038 |
| room_target | 2 | 21496 | 0.039 | 0.247 | 0.120 | 0.043 |
| room_target | 3 | 19711 | 0.085 | 0.343 | 0.045 | 0.061 |
| approach_a | 0 | 5140 | 0.127 | 0.090 | 0.016 | 0.097 |
| approach_a | 1 | 6523 | 0.178 | 0.117 | 0.007 | 0.178 |
| approach_a | 2 | 9598 | 0.302 | 0.101 | 0.040 | 0.114 |
| approach_a | 3 | 134861 | 0.260 | 0.011 | 0.008 | 0.023 |
| retreat_a | 0 | 5656 | 0.034 | 0.128 | 0.050 | 0.253 |
| retreat_a | 1 | 6263 | 0.118 | 0.183 | 0.135 | 0.252 |
| retreat_a | 2 | 11384 | 0.098 | 0.141 | 0.160 | 0.185 |
| retreat_a | 3 | 40886 | 0.270 | 0.032 | 0.088 | 0.071 |
| lateral_a | 0 | 21524 | 0.145 | 0.314 | 0.024 | 0.079 |
| lateral_a | 1 | 25346 | 0.102 | 0.337 | 0.053 | 0.046 |
| lateral_a | 2 | 29872 | 0.105 | 0.341 | 0.108 | 0.042 |
| lateral_a | 3 | 32940 | 0.154 | 0.308 | 0.193 | 0.033 |
| band_a | 0 | 28698 | 0.140 | 0.252 | 0.064 | 0.076 |
| band_a | 1 | 28218 | 0.071 | 0.303 | 0.079 | 0.017 |
| band_a | 2 | 46687 | 0.094 | 0.329 | 0.091 | 0.024 |
| band_a | 3 | 7132 | 0.126 | 0.258 | 0.006 | 0.051 |
| room_walk | 0 | 11770 | 0.193 | 0.248 | 0.152 | 0.071 |
| room_walk | 1 | 16295 | 0.075 | 0.288 | 0.012 | 0.047 |
| room_walk | 2 | 18852 | 0.116 | 0.174 | 0.089 | 0.077 |
| room_walk | 3 | 43401 | 0.039 | 0.276 | 0.031 | 0.031 |
| approach_b | 0 | 3978 | 0.262 | 0.093 | 0.016 | 0.289 |
| approach_b | 1 | 4683 | 0.240 | 0.161 | 0.021 | 0.047 |
| approach_b | 2 | 8290 | 0.239 | 0.175 | 0.022 | 0.081 |
| approach_b | 3 | 76343 | 0.287 | 0.041 | 0.004 | 0.008 |
| retreat_b | 0 | 3259 | 0.089 | 0.123 | 0.038 | 0.108 |
| retreat_b | 1 | 5511 | 0.172 | 0.176 | 0.087 | 0.169 |
| retreat_b | 2 | 8793 | 0.106 | 0.167 | 0.119 | 0.194 |
| retreat_b | 3 | 13995 | 0.502 | 0.034 | 0.123 | 0.130 |
| lateral_b | 0 | 19044 | 0.135 | 0.217 | 0.105 | 0.061 |
| lateral_b | 1 | 12482 | 0.100 | 0.317 | 0.013 | 0.031 |
| lateral_b | 2 | 29477 | 0.063 | 0.332 | 0.162 | 0.050 |
| lateral_b | 3 | 33293 | 0.106 | 0.265 | 0.236 | 0.040 |
| band_b | 0 | 26915 | 0.110 | 0.302 | 0.026 | 0.026 |
| band_b | 1 | 32682 | 0.252 | 0.244 | 0.060 | 0.032 |
| band_b | 2 | 27774 | 0.034 | 0.271 | 0.063 | 0.034 |
| band_b | 3 | 21271 | 0.064 | 0.381 | 0.106 | 0.042 |

Ratio of every head, design and edge_set:

| Scene | Set | Head | Design | edge_set |
|---|---|---|---|---|
| room_target | tuning | 0 | 0.417 | 0.341 |
| room_target | tuning | 1 | 0.459 | 0.329 |
| room_target | tuning | 2 | 0.449 | 0.352 |
| room_target | tuning | 3 | 0.535 | 0.407 |
| room_target | tuning | all | 0.455 | 0.347 |
| approach_a | tuning | 0 | 0.329 | 0.241 |
| approach_a | tuning | 1 | 0.480 | 0.344 |
| approach_a | tuning | 2 | 0.556 | 0.445 |
| approach_a | tuning | 3 | 0.302 | 0.289 |
| approach_a | tuning | all | 0.326 | 0.299 |
| retreat_a | tuning | 0 | 0.465 | 0.362 |
| retreat_a | tuning | 1 | 0.688 | 0.603 |
| retreat_a | tuning | 2 | 0.584 | 0.554 |
| retreat_a | tuning | 3 | 0.461 | 0.446 |
| retreat_a | tuning | all | 0.505 | 0.473 |
| lateral_a | tuning | 0 | 0.563 | 0.471 |
| lateral_a | tuning | 1 | 0.537 | 0.430 |
| lateral_a | tuning | 2 | 0.597 | 0.456 |
| lateral_a | tuning | 3 | 0.688 | 0.569 |
| lateral_a | tuning | all | 0.604 | 0.487 |
| band_a | tuning | 0 | 0.532 | 0.477 |
| band_a | tuning | 1 | 0.471 | 0.411 |
| band_a | tuning | 2 | 0.539 | 0.480 |
| band_a | tuning | 3 | 0.441 | 0.381 |
| band_a | tuning | all | 0.513 | 0.455 |
| room_walk | report | 0 | 0.665 | 0.589 |
| room_walk | report | 1 | 0.421 | 0.359 |
| room_walk | report | 2 | 0.455 | 0.379 |
| room_walk | report | 3 | 0.377 | 0.311 |
| room_walk | report | all | 0.439 | 0.370 |
| approach_b | report | 0 | 0.660 | 0.568 |
| approach_b | report | 1 | 0.470 | 0.303 |
| approach_b | report | 2 | 0.517 | 0.416 |
| approach_b | report | 3 | 0.340 | 0.329 |
| approach_b | report | all | 0.376 | 0.346 |
| retreat_b | report | 0 | 0.358 | 0.257 |
| retreat_b | report | 1 | 0.604 | 0.459 |
| retreat_b | report | 2 | 0.586 | 0.543 |
| retreat_b | report | 3 | 0.788 | 0.776 |
| retreat_b | report | all | 0.655 | 0.602 |
| lateral_b | report | 0 | 0.517 | 0.402 |
| lateral_b | report | 1 | 0.462 | 0.408 |
| lateral_b | report | 2 | 0.607 | 0.484 |
| lateral_b | report | 3 | 0.647 | 0.572 |
| lateral_b | report | all | 0.584 | 0.488 |
| band_b | report | 0 | 0.463 | 0.406 |
| band_b | report | 1 | 0.588 | 0.557 |
| band_b | report | 2 | 0.401 | 0.342 |
| band_b | report | 3 | 0.593 | 0.441 |
| band_b | report | all | 0.510 | 0.442 |

Variants studied (not the design), same scenes and stimulus:

| Variant | Scene | Corrected | Uncorrected | Ratio | Head ratios | Invalid excluded | Still off | Fan static |
|---|---|---|---|---|---|---|---|---|
| blend_gain_63 | fan | 69.80% | 82.37% | 0.847 | 0.984, 0.970, 0.602, 0.743 | 0 | 317285 | 100.00% |
| blend_gain_63 | room_target | 15.39% | 33.86% | 0.455 | 0.417, 0.459, 0.449, 0.535 | 9632 | 44689 | n/a |
| blend_gain_63 | room_walk | 10.05% | 22.91% | 0.439 | 0.665, 0.421, 0.455, 0.377 | 16996 | 61151 | n/a |
| causal_window | fan | 70.34% | 82.37% | 0.854 | 0.989, 0.973, 0.606, 0.760 | 0 | 327479 | 100.00% |
| causal_window | room_target | 16.28% | 33.86% | 0.481 | 0.460, 0.474, 0.474, 0.556 | 9632 | 44724 | n/a |
| causal_window | room_walk | 10.85% | 22.91% | 0.474 | 0.709, 0.525, 0.456, 0.398 | 16996 | 61157 | n/a |
| creeping_static | approach_a | 2.36% | 10.25% | 0.231 | 0.479, 0.572, 0.497, 0.186 | 23947 | 357973 | n/a |
| creeping_static | approach_b | 2.61% | 9.20% | 0.284 | 0.722, 0.619, 0.475, 0.219 | 25389 | 398876 | n/a |
| creeping_static | band_a | 13.01% | 25.52% | 0.510 | 0.512, 0.467, 0.532, 0.525 | 7500 | 344668 | n/a |
| creeping_static | band_b | 25.92% | 50.95% | 0.509 | 0.455, 0.589, 0.401, 0.594 | 11092 | 389004 | n/a |
| creeping_static | fan | 69.82% | 82.37% | 0.848 | 0.984, 0.970, 0.603, 0.743 | 0 | 617323 | 100.00% |
| creeping_static | lateral_a | 27.00% | 45.12% | 0.599 | 0.543, 0.538, 0.594, 0.686 | 29240 | 356449 | n/a |
| creeping_static | lateral_b | 27.89% | 47.87% | 0.583 | 0.520, 0.442, 0.609, 0.647 | 27617 | 397645 | n/a |
| creeping_static | retreat_a | 1.94% | 4.53% | 0.428 | 0.585, 0.794, 0.598, 0.303 | 23710 | 361838 | n/a |
| creeping_static | retreat_b | 1.70% | 3.01% | 0.565 | 0.446, 0.711, 0.589, 0.520 | 20207 | 404250 | n/a |
| creeping_static | room_target | 15.35% | 33.86% | 0.453 | 0.411, 0.462, 0.450, 0.531 | 9632 | 350093 | n/a |
| creeping_static | room_walk | 10.09% | 22.91% | 0.441 | 0.667, 0.414, 0.459, 0.381 | 16996 | 400352 | n/a |
| edge_set | approach_a | 3.07% | 10.25% | 0.299 | 0.241, 0.344, 0.445, 0.289 | 23947 | 51377 | n/a |
| edge_set | approach_b | 3.18% | 9.20% | 0.346 | 0.568, 0.303, 0.416, 0.329 | 25389 | 65051 | n/a |
| edge_set | band_a | 11.62% | 25.52% | 0.455 | 0.477, 0.411, 0.480, 0.381 | 7500 | 46742 | n/a |
| edge_set | band_b | 22.53% | 50.95% | 0.442 | 0.406, 0.557, 0.342, 0.441 | 11092 | 58064 | n/a |
| edge_set | fan | 69.14% | 82.37% | 0.839 | 0.973, 0.966, 0.601, 0.724 | 0 | 311887 | 100.00% |
| edge_set | lateral_a | 21.97% | 45.12% | 0.487 | 0.471, 0.430, 0.456, 0.569 | 29240 | 51821 | n/a |
| edge_set | lateral_b | 23.38% | 47.87% | 0.488 | 0.402, 0.408, 0.484, 0.572 | 27617 | 62699 | n/a |
| edge_set | retreat_a | 2.14% | 4.53% | 0.473 | 0.362, 0.603, 0.554, 0.446 | 23710 | 53751 | n/a |
| edge_set | retreat_b | 1.81% | 3.01% | 0.602 | 0.257, 0.459, 0.543, 0.776 | 20207 | 66474 | n/a |
| edge_set | room_target | 11.75% | 33.86% | 0.347 | 0.341, 0.329, 0.352, 0.407 | 9632 | 44688 | n/a |
| edge_set | room_walk | 8.47% | 22.91% | 0.370 | 0.589, 0.359, 0.379, 0.311 | 16996 | 61111 | n/a |
| last_step_invalid | fan | 54.06% | 72.68% | 0.744 | 0.949, 0.770, 0.663, 0.615 | 125622 | 252344 | 100.00% |
| last_step_invalid | room_target | 11.06% | 31.06% | 0.356 | 0.342, 0.349, 0.358, 0.408 | 32694 | 44689 | n/a |
| last_step_invalid | room_walk | 6.59% | 19.93% | 0.331 | 0.604, 0.338, 0.375, 0.225 | 34659 | 61111 | n/a |
| last_subframe | approach_a | 3.10% | 10.25% | 0.303 | 0.241, 0.345, 0.445, 0.293 | 23947 | 51385 | n/a |
| last_subframe | approach_b | 3.19% | 9.20% | 0.347 | 0.568, 0.303, 0.427, 0.330 | 25389 | 65051 | n/a |
| last_subframe | band_a | 12.24% | 25.52% | 0.480 | 0.478, 0.421, 0.531, 0.381 | 7500 | 46742 | n/a |
| last_subframe | band_b | 24.58% | 50.95% | 0.482 | 0.412, 0.579, 0.370, 0.568 | 11092 | 58064 | n/a |
| last_subframe | fan | 69.55% | 82.37% | 0.844 | 0.978, 0.968, 0.602, 0.738 | 0 | 317822 | 100.00% |
| last_subframe | lateral_a | 25.21% | 45.12% | 0.559 | 0.472, 0.440, 0.585, 0.683 | 29240 | 51823 | n/a |
| last_subframe | lateral_b | 26.27% | 47.87% | 0.549 | 0.402, 0.410, 0.592, 0.647 | 27617 | 62699 | n/a |
| last_subframe | retreat_a | 2.16% | 4.53% | 0.477 | 0.363, 0.610, 0.559, 0.450 | 23710 | 53752 | n/a |
| last_subframe | retreat_b | 1.82% | 3.01% | 0.607 | 0.257, 0.459, 0.549, 0.782 | 20207 | 66474 | n/a |
| last_subframe | room_target | 14.22% | 33.86% | 0.420 | 0.408, 0.452, 0.354, 0.424 | 9632 | 44689 | n/a |
| last_subframe | room_walk | 9.45% | 22.91% | 0.413 | 0.661, 0.361, 0.428, 0.358 | 16996 | 61111 | n/a |
| mode_wrap | fan | 69.04% | 82.37% | 0.838 | 0.960, 0.980, 0.601, 0.718 | 0 | 304253 | 100.00% |
| mode_wrap | room_target | 14.83% | 33.86% | 0.438 | 0.415, 0.419, 0.449, 0.535 | 9632 | 44689 | n/a |
| mode_wrap | room_walk | 9.96% | 22.91% | 0.435 | 0.646, 0.421, 0.454, 0.375 | 16996 | 61151 | n/a |
| no_complement_check | approach_a | 3.40% | 10.25% | 0.332 | 0.374, 0.519, 0.575, 0.304 | 23947 | 51400 | n/a |
| no_complement_check | approach_b | 3.64% | 9.20% | 0.396 | 0.742, 0.551, 0.590, 0.347 | 25389 | 65076 | n/a |
| no_complement_check | band_a | 14.77% | 25.52% | 0.579 | 0.624, 0.539, 0.593, 0.458 | 7500 | 46790 | n/a |
| no_complement_check | band_b | 28.33% | 50.95% | 0.556 | 0.526, 0.656, 0.419, 0.618 | 11092 | 58066 | n/a |
| no_complement_check | fan | 73.42% | 82.37% | 0.891 | 0.993, 0.970, 0.602, 0.955 | 0 | 336830 | 100.00% |
| no_complement_check | lateral_a | 28.04% | 45.12% | 0.622 | 0.563, 0.563, 0.611, 0.714 | 29240 | 51829 | n/a |
| no_complement_check | lateral_b | 28.05% | 47.87% | 0.586 | 0.528, 0.462, 0.604, 0.649 | 27617 | 62699 | n/a |
| no_complement_check | retreat_a | 2.40% | 4.53% | 0.529 | 0.486, 0.707, 0.618, 0.484 | 23710 | 53778 | n/a |
| no_complement_check | retreat_b | 2.14% | 3.01% | 0.713 | 0.362, 0.635, 0.665, 0.855 | 20207 | 66534 | n/a |
| no_complement_check | room_target | 15.43% | 33.86% | 0.456 | 0.419, 0.459, 0.449, 0.538 | 9632 | 44689 | n/a |
| no_complement_check | room_walk | 10.40% | 22.91% | 0.454 | 0.707, 0.469, 0.459, 0.377 | 16996 | 61151 | n/a |
| no_opening | fan | 69.80% | 82.37% | 0.847 | 0.984, 0.970, 0.602, 0.743 | 0 | 317301 | 99.90% |
| no_opening | room_target | 15.28% | 33.86% | 0.451 | 0.410, 0.459, 0.450, 0.526 | 9632 | 45550 | n/a |
| no_opening | room_walk | 10.28% | 22.91% | 0.449 | 0.755, 0.418, 0.448, 0.377 | 16996 | 62126 | n/a |
| no_phase_gate | fan | 70.98% | 82.37% | 0.862 | 1.000, 0.972, 0.603, 0.788 | 0 | 324958 | 100.00% |
| no_phase_gate | room_target | 16.36% | 33.86% | 0.483 | 0.460, 0.458, 0.492, 0.601 | 9632 | 44694 | n/a |
| no_phase_gate | room_walk | 11.61% | 22.91% | 0.507 | 0.695, 0.493, 0.500, 0.464 | 16996 | 61152 | n/a |
| no_spatial_reference | fan | 70.96% | 82.37% | 0.861 | 0.997, 0.978, 0.611, 0.773 | 0 | 341833 | 100.00% |
| no_spatial_reference | room_target | 27.95% | 33.86% | 0.826 | 0.891, 0.735, 0.830, 0.932 | 9632 | 49410 | n/a |
| no_spatial_reference | room_walk | 18.23% | 22.91% | 0.796 | 0.913, 0.784, 0.731, 0.797 | 16996 | 62622 | n/a |
| no_stale_weight | fan | 69.80% | 82.37% | 0.847 | 0.984, 0.970, 0.602, 0.743 | 0 | 317285 | 100.00% |
| no_stale_weight | room_target | 15.89% | 33.86% | 0.469 | 0.462, 0.459, 0.450, 0.537 | 9632 | 44694 | n/a |
| no_stale_weight | room_walk | 10.21% | 22.91% | 0.445 | 0.667, 0.426, 0.457, 0.388 | 16996 | 61185 | n/a |
| no_step_check | fan | 57.66% | 82.37% | 0.700 | 0.930, 0.982, 0.182, 0.538 | 0 | 250281 | 100.00% |
| no_step_check | room_target | 18.81% | 33.86% | 0.556 | 0.491, 0.604, 0.530, 0.591 | 9632 | 44689 | n/a |
| no_step_check | room_walk | 11.50% | 22.91% | 0.502 | 0.700, 0.553, 0.544, 0.411 | 16996 | 61152 | n/a |
| no_stepped_output | fan | 82.37% | 82.37% | 1.000 | 1.000, 1.000, 1.000, 1.000 | 0 | 367306 | 100.00% |
| no_stepped_output | room_target | 17.20% | 33.86% | 0.508 | 0.502, 0.447, 0.573, 0.628 | 9632 | 44689 | n/a |
| no_stepped_output | room_walk | 12.44% | 22.91% | 0.543 | 0.740, 0.589, 0.565, 0.463 | 16996 | 61115 | n/a |
| unsure_invalid | fan | 31.60% | 51.19% | 0.617 | 0.834, 0.633, 0.575, 0.337 | 232537 | 65783 | 100.00% |
| unsure_invalid | room_target | 8.81% | 28.15% | 0.313 | 0.334, 0.182, 0.349, 0.476 | 50804 | 44675 | n/a |
| unsure_invalid | room_walk | 4.85% | 18.00% | 0.269 | 0.490, 0.308, 0.355, 0.154 | 43988 | 61147 | n/a |
| vertical_opening | fan | 69.80% | 82.37% | 0.847 | 0.984, 0.970, 0.602, 0.743 | 0 | 317285 | 100.00% |
| vertical_opening | room_target | 15.32% | 33.86% | 0.453 | 0.412, 0.459, 0.450, 0.529 | 9632 | 44817 | n/a |
| vertical_opening | room_walk | 10.04% | 22.91% | 0.438 | 0.672, 0.419, 0.449, 0.377 | 16996 | 61289 | n/a |
| wide_window | approach_a | 3.31% | 10.25% | 0.323 | 0.329, 0.480, 0.556, 0.299 | 23947 | 51400 | n/a |
| wide_window | approach_b | 3.45% | 9.20% | 0.375 | 0.660, 0.470, 0.514, 0.340 | 25389 | 65076 | n/a |
| wide_window | band_a | 12.78% | 25.52% | 0.501 | 0.532, 0.462, 0.515, 0.441 | 7500 | 46786 | n/a |
| wide_window | band_b | 24.63% | 50.95% | 0.483 | 0.458, 0.557, 0.398, 0.515 | 11092 | 58064 | n/a |
| wide_window | fan | 69.46% | 82.37% | 0.843 | 0.980, 0.969, 0.601, 0.731 | 0 | 311220 | 100.00% |
| wide_window | lateral_a | 24.70% | 45.12% | 0.547 | 0.561, 0.528, 0.517, 0.581 | 29240 | 51821 | n/a |
| wide_window | lateral_b | 25.34% | 47.87% | 0.529 | 0.517, 0.460, 0.514, 0.576 | 27617 | 62699 | n/a |
| wide_window | retreat_a | 2.27% | 4.53% | 0.501 | 0.464, 0.681, 0.579, 0.457 | 23710 | 53777 | n/a |
| wide_window | retreat_b | 1.96% | 3.01% | 0.650 | 0.358, 0.603, 0.579, 0.781 | 20207 | 66534 | n/a |
| wide_window | room_target | 13.53% | 33.86% | 0.400 | 0.395, 0.339, 0.447, 0.535 | 9632 | 44688 | n/a |
| wide_window | room_walk | 9.55% | 22.91% | 0.417 | 0.591, 0.419, 0.451, 0.354 | 16996 | 61151 | n/a |

<!-- figures end -->

## Scenes and sets

The correction had been scored on two rooms only, and its record gave the heads with a
target coming towards the camera as the weak ones (0.538 on room_target head 3, 0.707 on
room_walk head 0). We wrote eight new scenes before changing anything, in pairs of the same
kind: approach, retreat and lateral motion at 0.5, 1.0, 2.0 and 3.0 m/s (heads 0 to 3) with
a near and a far target on each head, and panels whose tap sum is 10 to 25% above or below
that of the wall behind them, which is the band of review finding C1. The tuning set
(room_target and the `_a` scenes) may be used to set constants, and the report set
(room_walk and the `_b` scenes) is only scored. The sets were fixed before any tuning. In
the end no constant was set, because every change below reuses a constant of the design.

Measured on the panel faces in the first, middle and last frame (`tap_sum_match` in
`figures.json`), the band panels keep tap-sum ratios from 0.64 to 1.29 of the wall's.
Ambient light does not fall off with the angle of view, so a panel's ratio drifts as it
crosses the image. The -10% panel of band_a head 2 drifts to 0.88 to 1.08 and so leaves
the band by the middle of the run.

Before the change, six of the eight new scenes missed the bar: lateral_a 0.622, lateral_b
0.586, band_a 0.579, band_b 0.556, retreat_a 0.529 and retreat_b 0.713. So the weakness is
wider than the approaching heads.

## Why the correction falls short

We split every corrected moving-edge pixel in error by what sent it out (the cause table
above, which shows the design with the complement check). Four causes account for nearly
all of them.

* The surface seen at subframe 7 arrived only then. One two-tap sample gives no phase, so
  neither solve can be right (finding C8). This is 0.17 to 0.38 of the uncorrected count on
  the lateral, band and room heads, the largest single share.
* The full solve was sent although it mixes two surfaces. Most such pixels are static to
  the modes and the opening and show no tap-sum step. They are targets in the C1 band
  (the far box of lateral_a head 3 has, by chance, a tap sum within about 5% of the wall
  behind it), and faces that creep along the ray at 2 to 3 m/s, where the full solve lags
  the last subframe by about 4 subframes (33 mm at 3 m/s). The latter is 0.50 of the
  uncorrected count on retreat_b head 3 and 0.27 on retreat_a head 3.
* The depth lies in the wrong 1.875 m interval. The near solve failed and found no
  verified neighbour within the phase gate, so the last good depth of the old surface
  was the reference. Before the change, on lateral_a head 3, 3,083 of the 3,750 wrong pixels
  unwrapped against the last good depth whose edge arrived at subframe 5 or 6 had a
  verified pixel of the right surface (same item, near depth within 2%) at Chebyshev
  distance 3, just outside the 5x5 window. At 3 m/s and 2.6 m an edge crosses 0.73 pixels a
  subframe, so the band of pixels that the edge crossed after subframe 2 is about 3.7
  pixels wide.
* Noise of the two-sample near solve (cause "other"), largest on dim floor and far
  surfaces (up to 0.29 on the retreat and approach heads). With the sensor model's
  response spread of 1% a tap, the near phasor (-2 d6, -2 d7) also keeps an offset of the
  pixel's own, which the four-phase full solve cancels.

The approaching heads of the record are not mainly about approach. On room_walk head 0 the
walker itself gave 0.579 before the change, while the cart crossing at 2.5 m/s, 3 m in
front of the wall, held 6,932 of the 8,325 wrong pixels and gave 0.740. On room_target
head 3 the approaching box is right wherever the near solve is verified, and its
uncorrected share is small (8.9%), so the pixels that both solves get wrong weigh heavily.
The per-item and distance counts in this section come from a driver outside
`make model-run` that calls `frame.process_frame` on the rendered taps and gives the
per-head figures of the run exactly.

## The change

Three changes were measured, each aimed at one of the causes above. Only the first is in
the design. The other two are options of `pixel.py` and `frame.py` that default to off, and
variants in `model/itof/variants.py`.

| Variant | Change | Why it should work |
|---|---|---|
| (design) | complement check: the four sums d0 + d2, d1 + d3, d4 + d6, d5 + d7 are compared with the step threshold (48 + T >> 6). Any pair that fails sets bit 0 of `steps`, so the pixel counts as stepped, and pairs (4, 6) and (5, 7) stop verification like a late step. | Complementary samples of one frequency cancel on a still surface whatever its tap sum, so a change of surface between them shows even when the tap sums match (C1). |
| wide_window | spatial reference over 5 rows by 7 columns, 34 neighbours, same order rule | the verified pixels of a fast edge lie three columns away |
| last_subframe | a pixel that is not verified and whose only late step is at subframe 7 (tap-sum bit 7 or pair (5, 7)) takes the near depth of the first usable neighbour more than 1/64 of its last good depth away from it | such a pixel holds the new surface in one sample only, and a neighbour that the same edge reached earlier shows it |
| edge_set | the wide window and the subframe 7 rule | |
| no_complement_check | the design before the change | |
| creeping_static | a static pixel whose verified near depth has moved more than 1/64 of its last good depth away is sent corrected | aimed at fast creep, rejected below |

The complement check reuses the step threshold, the subframe 7 rule reuses the stale share
of the blend (1/64), and the window keeps the order rule of the design, so nothing was
tuned. Ambient light reaches both taps alike and drops out of every pair sum, so unlike the
tap-sum step the complement check does not add to finding C11. Scene ratios from the tables
above:

| Scene | Set | Before (no_complement_check) | Design | wide_window | last_subframe | edge_set |
|---|---|---|---|---|---|---|
| room_target | tuning | 0.456 | 0.455 | 0.400 | 0.420 | 0.347 |
| approach_a | tuning | 0.332 | 0.326 | 0.323 | 0.303 | 0.299 |
| retreat_a | tuning | 0.529 | 0.505 | 0.501 | 0.477 | 0.473 |
| lateral_a | tuning | 0.622 | 0.604 | 0.547 | 0.559 | 0.487 |
| band_a | tuning | 0.579 | 0.513 | 0.501 | 0.480 | 0.455 |
| room_walk | report | 0.454 | 0.439 | 0.417 | 0.413 | 0.370 |
| approach_b | report | 0.396 | 0.376 | 0.375 | 0.347 | 0.346 |
| retreat_b | report | 0.713 | 0.655 | 0.650 | 0.607 | 0.602 |
| lateral_b | report | 0.586 | 0.584 | 0.529 | 0.549 | 0.488 |
| band_b | report | 0.556 | 0.510 | 0.483 | 0.482 | 0.442 |
| fan | | 0.891 | 0.847 | 0.843 | 0.844 | 0.839 |

The complement check lowers the ratio of every scene. Head by head it lowers 38 of the 40
heads of the edge scenes, leaves one as it was and raises one, lateral_b head 2, from 0.604
to 0.607. It
flags no pixel invalid (the invalid counts equal those of the design before it), and
still-pixel errors stay equal or fall (fan 336,830 to 317,285, lateral_a 51,829 to 51,823).
Every fan pixel stays static once the model is full, the detuned fan stays below the bar
(81.53%), and the reconnected head is back after 5 frames each time. On top of it the edge
set lowers every head of every scene (head table above), including the heads that were
worst: room_walk head 0 from 0.665 to 0.589, approach_b head 0 from 0.660 to 0.568,
retreat_b head 3 from 0.788 to 0.776.

In the RTL the complement check is four 15-bit sums of the captured tap differences in
`phasor_solve`, their magnitudes and four compares with the existing step threshold, run
free beside the step bits and held at offset 20 with them. The latency (70 clocks), the slot
and the CORDIC and divider offsets are unchanged, and `pipe_core` needs nothing new because
it already takes any set bit of `steps` as a step. `tests/test_solve_unit.py` ran the unit
against `pixel.py` on 240,000 random and the directed vectors, with new vectors for each
pair at the threshold, one count above it and well above it, and passed. The same testbench
failed with the late pairs cut to pair (5, 7) alone. Out of context at 120 MHz
(`flow/ooc.py`, as `make ooc` runs it, on the unit before and after the change):

| Seed | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|
| 1 | 169.6 | 167.0 |
| 2 | 163.7 | 168.2 |

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB (placed) | 4,107 | 4,412 |
| Flip-flops | 3,007 | 3,130 |
| MULT18X18D | 7 | 7 |

The wide window and the subframe 7 rule are not carried. By our estimate their RTL needs
about 2,000 LUTs a head (a 5 x 7 register window and a second neighbour search in
`pipe_spatial`, one more delay-line bit), and a trial place and route of the image with the
control unit already uses 74,089 of the part's 83,640 LUTs, so four heads of it do not fit.

## What failed

The creep rule (`creeping_static`) lowers the ratio of the fast heads (approach_a head 3
from 0.302 to 0.186) but raises still-pixel errors about eightfold (room_target 44,689 to
350,093). So the verified near depth of many still pixels lies more than 1/64 from their
last good depth. We take this to be the pixel offset of the two-sample solve and chance
passes of the residual on dim pixels (finding C9), and did not trace it pixel by pixel.
With 1/16 in place of 1/64 still errors still rose, to 45,964. It is kept as a variant only
to show this.

Four other tries were run on the tuning set with the driver named above. None was kept.

| Try | Result |
|---|---|
| second search without the phase gate, for neighbours more than 0.94 m from the last good depth | less than 0.01 on every tuning scene |
| 7 x 7 and 9 x 9 windows | 0.008 and 0.017 better than 5 x 7 on lateral_a, for two and four more line-buffer rows |
| complement threshold 48 + T >> 7 | 0.006 better than the step threshold on band_a, about 100 more still-pixel errors a scene |
| 80 MHz depth of subframes 4 to 7 sent instead of the full solve where it lies more than 1/64 of the depth from the 100 MHz depth (fast creep) | still-pixel errors on room_target from 44,689 to 233,251, so one frequency alone is too noisy for a 2% bar |

The runs of the 5 x 5 window, the creep rule at 1/16 and the last three tries were made
before the complement check entered the design.

## What is still missed

With the design, six scenes miss the bar: retreat_a 0.505, lateral_a 0.604, band_a 0.513,
retreat_b 0.655, lateral_b 0.584 and band_b 0.510. With the edge set only retreat_b would
miss (0.602), and nine heads would stay above 0.5: retreat_b heads 2 and 3 (0.543, 0.776),
retreat_a heads 1 and 2 (0.603, 0.554), lateral_a and lateral_b head 3 (0.569, 0.572),
room_walk head 0 (0.589), approach_b head 0 (0.568) and band_b head 1 (0.557). Their
corrected pixels in error, split as above with the driver, are: a surface seen at subframe 7
only 0.00 to 0.28 of the uncorrected count, where no verified neighbour of it lies within
three columns, the full solve sent 0.10 to 0.50 (0.50 on retreat_b head 3, faces creeping
at 3 m/s), the wrong interval up to 0.17 and the rest, mostly noise of the near solve on dim
surfaces, up to 0.29. A target in the C1 band whose edge arrives at subframe 4 stays out of
reach of the complement check, because subframes 0 to 3 and 4 to 7 then each show one
surface. We did not count those pixels.

## Earlier variants

The twelve variants of the earlier study still run on room_target, room_walk and fan and
are defined in `model/itof/variants.py`. They now include the complement check.

| Variant | Change |
|---|---|
| no_spatial_reference | failed near solve unwrapped against the last good depth only |
| no_step_check | near solve verified by the residual alone |
| no_stepped_output | static pixel with a tap-sum step sends its full solve |
| no_phase_gate | any usable neighbour is a reference |
| causal_window | only (r, c-2), (r, c-1) and (r-1, c-2) to (r-1, c+2) as references |
| no_stale_weight | blend kept when the verified depth has left the last good one |
| blend_gain_63 | `BLEND_GAIN` 63 |
| mode_wrap | without a neighbour, unwrap from the stored mode with the nearest 80 MHz phase |
| no_opening | raw motion used as it is |
| vertical_opening | 3x1 opening |
| last_step_invalid | corrected pixel with a step at subframe 7 sent invalid |
| unsure_invalid | corrected pixel still unwrapped against the last good depth sent invalid |

The two invalid variants lower the ratio only because the metric leaves invalid pixels
out of both shares.

## Not checked

The model was compared with `pixel.py` by `tests/test_model.py`, including the wide window
and the subframe 7 rule on built frames with targets in the C1 band and on every frame of
lateral_a head 3 at the short size. The complement check in `phasor_solve` was compared with
`pixel.py` by the solve unit testbench only. The top-level testbench was not run on the
changed RTL here, and the pipeline smoke test needs its scene cells rebuilt as surfaces whose
complementary samples cancel before it passes again. The new scenes come from the same
generator and assumed sensor figures as the old ones, with no mixed pixels at depth edges,
no multipath and no blur within a subframe. A mixed edge pixel would make complement steps
of its own, which these scenes cannot show. The report set shares the generator with the
tuning set, so it is held out only in that it set nothing. The unplug and fan_detuned scenes
were not run with the edge variants.
