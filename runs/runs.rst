.. ===========================================================================
.. runs.rst : table of synthesis and layout runs
.. ===========================================================================

=======================
mallee-DSF run table
=======================

Each run that decided something is listed below, with its record beside this
file. WNS and TNS are setup slack in ns at the slow corner, Hold is the worst
hold slack over the corners timed, overflow counts global-route edges, DRC
counts router violations, and area is the standard-cell area in um2 without
fill. Runs 013 to 019 are of the 125 MHz grade at 8.0 ns, runs 020 to 022
of release 2.1, the grade with register clock gates, and runs 023 to 025 of
release 2.2, release 2.1 with the banks' self-test. Run 026 laid out and
signed off all five releases again with the soft-reset scheme, and run 027
judged release 1.1 again; their rows give release 2.2's and release 1.1's
figures. The records of runs 017, 018, 021, 024 and 026 also give the
figures of the releases before them.

.. table:: Runs

   ===== ============================ ============ ======= ===== ======== ======== ===== ========= ================================
   Run   Stage reached                Commit       WNS     TNS   Hold     Overflow DRC   Area      Record
   ===== ============================ ============ ======= ===== ======== ======== ===== ========= ================================
   001   synthesis                    5750ebd      +0.546  0     --       --       --    --        001_first_synthesis.rst
   002   placement                    5d44153      +0.677  0     -0.658   --       --    781,498   002_first_placement.rst
   003   GDS, 3,620 um die            333a2c2      +1.307  0     +0.048   1        0     830,280   003_first_route.rst
   004   GDS, frozen outline          2bb6b2c      +1.419  0     +0.050   0        0     822,908   004_frozen_layout.rst
   005   whole sign-off run           2bb6b2c      +1.360  0     +0.039   0        0     822,908   005_signoff.rst
   006   whole sign-off, recorded     1ea98e1      +1.360  0     +0.039   0        0     822,908   006_signoff.rst
   007   GDS, hold ECO after routing  ea6ff48      +1.357  0     +0.140   0        0     836,614   007_hold_eco.rst
   008   whole sign-off, recorded     6305097      +1.357  0     +0.140   0        0     836,614   008_signoff.rst
   009   make signoff, release 1.0    fe96d36      +1.357  0     +0.140   0        0     836,614   009_release_signoff.rst
   010   release bars, release 1.0    fe96d36      +1.357  0     +0.140   0        0     836,614   010_release_bars.rst
   011   make signoff, 1.0 and 1.1    c81f797      +1.357  0     +0.140   0        0     837,004   011_fault_mask_eco.rst
   012   bench at 8 and 10 ns, draws  ab85702      --      --    --       --       --    --        012_bench_125.rst
   013   placement at 8.0 ns, tree    acb2020      -0.684  -252  +0.100   1        --    782,863   013_first_placement_125.rst
   014   GDS, grade structure         21d901c      +0.348  0     +0.147   0        0     839,755   014_clock_structure_125.rst
   015   whole sign-off, grade        acb2020      +0.249  0     +0.143   1        0     845,494   015_first_signoff_125.rst
   016   closure, quick sign-off      21d901c      +0.326  0     +0.139   0        0     839,755   016_closure_125.rst
   017   make signoff, 1.0 to 2.0     7b254e1      +0.326  0     +0.139   0        0     839,755   017_release_2_0.rst
   018   make signoff, runs overlap   4c3a922      +0.326  0     +0.139   0        0     839,755   018_make_signoff.rst
   019   release bars, release 2.0    4c3a922      +0.326  0     +0.139   0        0     839,755   019_release_bars_125.rst
   020   GDS and power, release 2.1   4210335      +0.232  0     +0.139   1        0     838,088   020_clock_gating.rst
   021   make signoff, 1.0 to 2.1     532e834      +0.232  0     +0.139   1        0     838,088   021_make_signoff.rst
   022   release bars, release 2.1    532e834      +0.232  0     +0.139   1        0     838,088   022_release_bars_2_1.rst
   023   GDS and checks, release 2.2  bcbe490      +0.363  0     +0.131   2        0     873,331   023_bank_self_test.rst
   024   make signoff, 1.0 to 2.2     fbe6167      +0.363  0     +0.131   2        0     873,331   024_make_signoff.rst
   025   release bars, release 2.2    fbe6167      +0.363  0     +0.131   2        0     873,331   025_release_bars_2_2.rst
   026   make signoff, soft reset     2f16492      +0.138  0     +0.114   1        0     872,429   026_soft_reset.rst
   027   sign-off, release 1.1 again  4cfe3ca      +1.174  0     +0.134   --       0     844,797   027_fault_mask_frozen.rst
   ===== ============================ ============ ======= ===== ======== ======== ===== ========= ================================
