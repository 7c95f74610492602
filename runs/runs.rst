==========
Runs
==========

Each run that decided something has a record beside this table. Slack is setup at SS unless stated, with
placement parasitics and an ideal clock before the clock tree. Utilization is on the core less the
keep-out. Columns without a figure were not reached in that run.

======= ============ =========== ========== ========== ========== ======== ======= ============== ================
Run     Stage        Outline um  WNS ps     TNS ns     Hold ps    Overflow DRC     Util. %        Cells (synth)
======= ============ =========== ========== ========== ========== ======== ======= ============== ================
01      placement    210 x 161.5 -141.1     -438.8                                 49.9           69,757
02      placement    210 x 161.5 +80.6      0                                      49.4           70,286
03      placement    205 x 157.7 +60.6      0                                      52.5           70,286
======= ============ =========== ========== ========== ========== ======== ======= ============== ================
