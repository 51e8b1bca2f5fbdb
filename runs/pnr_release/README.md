# Place and route of b98c17b, seeds 1 to 4

The whole image of commit b98c17b (the SDRAM controller and receiver timing change, with the
head restart, illumination, eth_rx reset, status register and crossing changes before it) was
synthesised once (`make synth ROWS=240`) and placed and routed on seeds 1 to 4 side by side
with `make pnr-explore SEED=n` (nextpnr-ecp5 --placer static), each run followed by the hold
check under the clock-tree skew model (`flow/hold.py`) and the crossing check
(`flow/cdc.py`). The machine was shared with a CI run and simulations. Commit 5f2753f has
the same RTL. Commit 7354488, which restructures the MAC receiver's header decode and the
control unit for timing, came after these runs and has not been placed and routed.

## Results (MHz)

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx0 | 150.0 | 179.7 | 200.0 | 192.5 | 197.7 |
| rx1 | 150.0 | 204.4 | 202.8 | 210.2 | 198.2 |
| rx2 | 150.0 | 207.7 | 190.2 | 192.3 | 175.4 |
| rx3 | 150.0 | 198.9 | 193.5 | 191.1 | 179.2 |
| proc | 90.0 | 91.2 | 95.6 | 90.8 | 119.2 |
| mem | 133.3 | 139.4 | 136.0 | 144.7 | 143.6 |
| eth_tx | 125.0 | 136.6 | 132.7 | 137.1 | 131.2 |
| eth_rx | 127.7 | 128.9 | **122.4** | **125.2** | 130.3 |
| hold, worst slack ns (tree model) | | +0.271 | +0.271 | +0.269 | +0.271 |
| hold met | | True | True | True | True |
| crossings met | | False (2 of no form) | False (2 of no form) | False (2 of no form) | False (2 of no form) |
| all met | | False | False | False | False |

Every seed uses 77,712 LUT4 and carry cells, 56,475 flops, 130 EBRs and 36 multipliers.

mem now meets on every seed (139.4 to 144.7 MHz, where seed 1 of bf59c94 gave 127.3): the
SDRAM engine's read-word decision that limited it goes through a request register and is at
most five LUT levels deep. Hold is met on every seed under the tree model, +0.269 ns at worst.

eth_rx misses on seeds 2 and 3 (122.4 and 125.2 MHz against 127.7, the clock shortened by an
eye-search step). The worst path is the MAC receiver's header decode into its field flags,
1.65 ns of logic and 6.51 ns of routing on seed 2:

```
Warning: Max frequency for clock    '$glbnet$eth_rx_clk': 122.44 MHz (FAIL at 127.71 MHz)   (seed 2)
pnr: $glbnet$eth_rx_clk: 125.2 MHz against 127.7 MHz, MISSED                               (seed 3)
pnr: $glbnet$mem_clk: 144.7 MHz against 133.3 MHz, met                                     (seed 3)
```

Commit 7354488 decodes each header field's capture window a byte ahead, so that every capture
enable is one flop and the take, and moves the address and checksum compares a clock earlier;
out of context eth_core's rx clock went from 160.4/164.0 to 199.7/187.7 MHz at 167. The
whole image must be placed and routed again on that commit. proc passes by only 0.8 to
5.6 MHz on seeds 1 to 3 (its worst paths are in the solve), which the next run must watch.

## Crossings

The crossing check fails on every seed on two endpoints of no form,
`eth.core.snapshot_aligned` and `eth.core.snapshot_resumed`. Both are flops of the
receive-status handshake (`eth_core.counters_sync`) added in this commit. Synthesis named
these one-bit destination registers after the signals they drive rather than `dst_data`,
so the check, which finds handshake data partly by instance name, does not recognise them.
The crossing itself is a handshake of the plan. The check must find the handshake from the
cell's source location instead of its name; until then it reports these as of no form, which
is the failure it is meant to give. On seed 3 the synchroniser of that handshake's
acknowledge (`eth.core.counters_sync.acknowledge_sync`, eth_tx to eth_rx) uses 3.923 ns of
its 3.915 ns settling budget, 8 ps over. Every other crossing is in bound on every seed.

## Not done

No seed meets every check, so `make pnr` and `make bit` fail on this commit. The
release run needs a place and route of the commit after 7354488 with the crossing check
taught the handshake's destination registers.
