Runs
====

One row for each run that decided something. WNS and TNS are setup figures at
the slow corner in ps, hold at the fast corner. A dash means the run did not
reach that figure.

===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
Run   Level        Stage      WNS      TNS     Hold WNS  Overflow   DRC   Area (um2)   Record
===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
S01   kva_slice    synthesis  -37      -501    --        --         --    23,581       slice-01-first-synthesis.rst (LANES = 2)
S01   kva_slice    synthesis  -109     -6,475  --        --         --    14,614       slice-01-first-synthesis.rst (LANES = 1)
===== ============ ========== ======== ======= ========= ========== ===== ============ ===================================
