.. ===========================================================================
.. runs.rst : table of synthesis and layout runs
.. ===========================================================================

=======================
mallee-DSF run table
=======================

Each run that decided something is listed below, with its record beside this
file. Slacks are in ns at the slow corner unless the record says otherwise,
and area is the standard-cell area in um2 without fill.

.. table:: Runs

   ===== ============================ ============ ======= ===== ======== ======== ===== ========= ================================
   Run   Stage reached                Commit       WNS     TNS   Hold     Overflow DRC   Area      Record
   ===== ============================ ============ ======= ===== ======== ======== ===== ========= ================================
   001   synthesis                    5750ebd      +0.546  0     --       --       --    --        001_first_synthesis.rst
   002   placement                    5d44153      +0.677  0     -0.658   --       --    781,498   002_first_placement.rst
   ===== ============================ ============ ======= ===== ======== ======== ===== ========= ================================
