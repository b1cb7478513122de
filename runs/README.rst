.. =============================================================================
.. README.rst    Table of runs
.. =============================================================================

==============
Runs
==============

Each run that decided something has a record in this folder, named by its
date and run name. The table below gives the stage each run reached and its
main figures. Slack figures are at the slow corner (SS, 0.63 V, 100 C)
unless a record says otherwise; a dash means the stage did not produce the
figure.

.. table:: Runs

   ===============  ========  ==========================  ========  ===========  ======  ========  =====  ==========
   Run              Commit    Stage reached               WNS (ps)  TNS (ps)     Hold    Overflow  DRC    Area (um2)
   ===============  ========  ==========================  ========  ===========  ======  ========  =====  ==========
   synth-lanes4     7b8d132   placement, repair (3_6)     +39.8     0            --      --        --     36,170
   mutants-1        64824e1   mutants, no draw            --        --           --      --        --     --
   bench-lanes3     6fc9df8   bench, 12 runs              --        --           --      --        --     --
   mutants-2        bb278ae   mutants, 23 of 30           --        --           --      --        --     --
   ===============  ========  ==========================  ========  ===========  ======  ========  =====  ==========

The synth-lanes4 slack is after the extra repair stage with ideal clocks;
after stock placement it was -409.6 ps (TNS -128,891 ps). Its area is the
synthesized cell area.
