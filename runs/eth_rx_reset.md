# Requests lost after an eth_rx reset

In the top-level reset runs (`tests/test_top_resets.py`, scenario `receivers`) the
register port lost two requests in a row about 1 ms after the eth_rx reset ended, and
the host script got them answered only by sending them again after 20 us.

## Cause

The run was repeated with the eye search's verdicts traced. The eth_rx reset cleared
`eth_rx_align`, but PLL 4 kept the phase the search had parked at the middle of the eye.
The search therefore started a hunt there, passed at once and walked later again. The
host sent nothing between the probe read at the end of the reset and its next requests
1 ms later, so the late edge walk reached the edge about twenty requests later, where one
request (and its repeat 20 us later) was sampled past the edge and lost. The early edge
walk would have lost two more. This is the loss of 4 that the specification then gave
for an eth_rx reset while aligned.

    tb_top: align 3917450.4 judged passed=1 state=1 goal=11 position=11
    tb_top: align 3918930.5 judged passed=0 state=1 goal=12 position=12
    tb_top: resend 3938960.5 seq a078 address 2001
    tb_top: align 3939600.8 judged passed=0 state=1 goal=12 position=12
    tb_top: resend 3959630.8 seq a078 address 2001
    tb_top: align 3960261.0 judged passed=1 state=2 goal=-1 position=-1

## Fix

A port that has aligned since configuration now takes up the phase it finds after an
eth_rx reset and judges frames as an aligned port does. Its first failed frame starts a
hunt from that phase, so a PLL that came back elsewhere costs what a search costs. Our
PLL model returns the dynamic phase to the static one when it locks again, and the
silicon may do the same, so the search does not resume when the static phase lay inside
its first eye more than one step from the middle. There a resumed port would sample off
the middle without a failure. The flags live in three flops of `eth_rx_align` without
reset.

The reset test's host now counts a request not answered within 25 us of its last byte as
an error, unless eth_rx was reset meanwhile. Only the eth_tx scenario still repeats
requests after 20 us, because an eth_tx reset resets the PHY.

| Run | Before | After |
|---|---|---|
| `test_top_resets.py` `receivers`, requests not answered within 25 us | 2 sends of one request (fails) | 0 (passes) |
| `test_rgmii_align.py`, frames lost after an eth_rx reset once aligned, 45 % 2.0 ns, 50 % 0.0 ns, 55 % 3.4 ns | 4, 4, 4 | 0, 0, 0 |
| the same at 45 % 0.7 ns (no resume) | 4 | 4 |
| relock at the static phase, 45 % 2.0 ns and 55 % 3.4 ns | 12, 18 | 12, 18 |

Every case also loses the frame cut by the reset. The "before" column of the reset run
is the new test on the earlier RTL, which also fails its reads of `RX_STATUS`, a
register that did not exist then.

## Not checked

Whether PLL 4 keeps its dynamic phase through a loss of lock, and whether the initial
values of the three flops without reset come out of configuration as they do in
simulation, are not checked on silicon. The host's 25 us check does not run in the
eth_tx scenario.
