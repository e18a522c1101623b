010 Mutant survivors and a sharper bench
========================================

The first mutant draw left seven survivors over all modules (23 of 30
caught, bar 26) and five in control logic (15 of 20, bar 14). Each survivor
pointed at behaviour the bench did not check at the ports: a write to
STAMP_LO latching STAMP_HI, the init flit period, reserved bits of init
codes, frame boundaries at multiples of 2^27, a commit in the cycle of a
frame's last write, a software re-init in the cycle a peer's code arrives,
refills of one link's head while another link wins, and APB values that
change between transfers.

The bench now checks all of these (commit 1e564b4), and the run
``signoff run signoff/cetu.toml --only lock,design,bench,coverage,mutants``
caught 27 of 30 over all modules and 20 of 20 in control logic. The twelve
runs take 1.4 s of simulation.

Three survivors stay, each listed in tb/pending with its reason: the first
stage of the APB reset synchronizer without reset (the bridge leaves reset
one pclk earlier, which the interface leaves open), a read-data bit cleared
after the pready cycle (read data is specified only with pready), and an
inverted SRAM write clock (the write lands half a cycle early, and no read
reaches an address in the cycle it is written).

==============================  ==========  ==========
figure                          before      after
==============================  ==========  ==========
mutants caught, all             23 of 30    27 of 30
mutants caught, control         15 of 20    20 of 20
line coverage                   98.5%       not lower
branch coverage                 97.5%       not lower
==============================  ==========  ==========
