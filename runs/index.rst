Runs
====

One row a run. Slack is at the slow corner with 5% OCV and 260 ps of setup
uncertainty; "place" means after global and detailed placement, before the clock
tree. Figures come from the run's own reports.

=================== ========= ====== ========= ========== ========= ======== ===== ================ ==========================
run                 level     stage  WNS (ns)  TNS (ns)   hold (ns) overflow DRC   area (um2)       record
=================== ========= ====== ========= ========== ========= ======== ===== ================ ==========================
synth-htaps         dpc_lane  synth  n/a       n/a        n/a       n/a      n/a   571,610 (cells)  synth-htaps.rst
=================== ========= ====== ========= ========== ========= ======== ===== ================ ==========================
