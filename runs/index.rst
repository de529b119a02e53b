..
   ===========================================================================
   index.rst: table of implementation runs
   ===========================================================================

====
Runs
====

The runs that decided something are listed in the following table, one row a
run and level, newest last. Slack is at the slow corner (1.08 V, 125 C) with 5%
OCV and 0.25 ns setup uncertainty, on estimated placement parasitics and ideal
clocks. Up to run r09, hold is not repaired before the clock tree, so it is
given with ideal clocks for information only, and overflow is from a
global-route probe. Runs r10 and later give sign-off's own slack on extracted
parasitics (hold at the fast corner) and the detailed router's violation count.

=======================  ========  ===========  ============  ========  ===========  ========  ===========  ==========================
Run                      Level     Stage        WNS (ns)      TNS (ns)  Hold (ns)    Overflow  DRC          Area
=======================  ========  ===========  ============  ========  ===========  ========  ===========  ==========================
``r01-synth``            dwe_part  synthesis    n/a           n/a       n/a          n/a       n/a          16,093 cells
``r01-synth``            dwe_top   synthesis    n/a           n/a       n/a          n/a       n/a          12,334 cells
``r02-bench``            both      RTL bench    n/a           n/a       n/a          n/a       n/a          n/a
``r03-part-place``       dwe_part  placement    +0.41         0.00      -0.57        7,357     not routed   259,585 um2 of cells
``r04-top-place``        dwe_top   placement    -1.98         -11.78    not judged   none run  not routed   311,725 um2 of cells
``r05-top-place``        dwe_top   placement    -0.017        -0.03     not judged   none run  not routed   311,725 um2 of cells
``r06-part-signoff``     dwe_part  sign-off     not timed     n/a       n/a          n/a       n/a          n/a
``r07-mutants``          both      RTL bench    n/a           n/a       n/a          n/a       n/a          n/a
``r08-working-set``      dwe_top   RTL bench    n/a           n/a       n/a          n/a       n/a          n/a
``r09-part-route``       dwe_part  4_cts        +0.11         0.00      n/a          0         not routed   partition 1063.20 um wide
``r10-first-pass``       dwe_part  GDS          +0.229        0.00      -0.094       0         0            291,844 um2 of cells
``r10-first-pass``       dwe_top   GDS          -0.869        -7.17     met          0         0            290,903 um2 of cells
``r11-closure``          dwe_part  GDS          +0.243        0.00      +0.009       0         0            292,327 um2 of cells
``r11-closure``          dwe_top   GDS          +0.762        0.00      +0.068       0         0            316,321 um2 of cells
``r12-release``          dwe_part  GDS          +0.069        0.00      +0.048       0         0            291,986 um2 of cells
``r12-release``          dwe_top   GDS          +0.761        0.00      +0.063       0         0            316,513 um2 of cells
``r13-release``          both      GDS          as r12        as r12    as r12       0         0            as r12
``r14-config-rule``      dwe_part  RTL bench    n/a           n/a       n/a          n/a       n/a          16,084 cells, netlist unchanged
``r14-part-bench``       dwe_part  RTL bench    n/a           n/a       n/a          n/a       n/a          n/a
``r15-release``          dwe_part  GDS          +0.189        0.00      +0.034       0         0            292,636 um2 of cells
``r15-release``          dwe_top   GDS          +0.741        0.00      +0.079       0         0            316,856 um2 of cells
``r16-release``          both      GDS          as r15        as r15    as r15       0         0            as r15
``r17-release``          both      GDS          as r15        as r15    as r15       0         0            as r15
``r18-release``          both      GDS          as r15        as r15    as r15       0         0            as r15
``r19-eco``              ECO top   GDS          +0.843        0.00      +0.079       0         0            317,827 um2 of cells
``r20-release``          both      GDS          as r15        as r15    as r15       0         0            as r15
``r20-release``          ECO top   GDS          +0.843        0.00      +0.079       0         0            317,827 um2 of cells
``r21-mainline``         dwe_top   RTL bench    n/a           n/a       n/a          n/a       n/a          netlist equal to the ECO's
``r21-worst-paths``      both      measurement  as r20        as r20    as r20       n/a       n/a          n/a
``r21-spare-reach``      both      placement    not timed     n/a       n/a          n/a       not routed   16,636 / 14,664 cells
``r21-scan-enable``      dwe_part  6_final      -0.243        -0.28     +0.109       0         0            292,512 um2 of cells
``r22-spares``           both      development  -0.120        n/a       n/a          n/a       n/a          spare groups and trees
``r23-release``          dwe_part  GDS          +0.268        0.00      +0.103       0         0            FAIL: grid, ir
``r23-release``          dwe_top   GDS          +0.176        0.00      +0.077       0         0            FAIL: levels, scripts
``r24-release``          both      stopped      n/a           n/a       n/a          n/a       n/a          stopped by hand
``r25-release``          dwe_part  GDS          +0.319        0.00      +0.055       0         0            301,176 um2 of cells
``r25-release``          dwe_top   GDS          +0.150        0.00      +0.071       0         0            328,962 um2 of cells
``r26-eco-bench``        ECO top   RTL bench    n/a           n/a       n/a          n/a       n/a          16 of 16 stride mutants
``r26-eco``              ECO top   GDS          +0.107        0.00      +0.072       0         0            development, no cell changed
``r27-mutants``          ECO top   RTL bench    n/a           n/a       n/a          n/a       n/a          18 of 18 and 16 of 16 mutants
``r27-release``          dwe_part  GDS          +0.319        0.00      +0.055       0         0            301,176 um2 of cells
``r27-release``          dwe_top   GDS          +0.150        0.00      +0.071       0         0            328,962 um2 of cells
``r27-release``          ECO top   GDS          +0.107        0.00      +0.072       0         0            328,962 um2, no cell changed
``r28-development``      dwe_top   6_final      +0.539        0.00      +0.125       0         0            on the 1.3 partition views
``r28-development``      dwe_part  6_final      +0.200        0.00      +0.100       0         0            final stage, sign-off factors
``r29-release``          dwe_part  GDS          +0.200        0.00      +0.100       0         0            298,620 um2 of cells
``r29-release``          dwe_top   GDS          +0.641        0.00      +0.130       0         0            321,260 um2 of cells
``r30-development``      dwe_part  6_final      +0.344        0.00      +0.104       0         0            final stage, sign-off factors
``r30-development``      dwe_top   6_final      +0.553        0.00      +0.122       0         0            final stage, sign-off factors
``r31-release``          dwe_part  GDS          +0.344        0.00      +0.104       0         0            299,269 um2 of cells
``r31-release``          dwe_top   GDS          +0.517        0.00      +0.127       0         0            334,017 um2 of cells
``r32-mesh-row``         dwe_top   RTL bench    n/a           n/a       n/a          n/a       n/a          5 of 5 mesh-row mutants
=======================  ========  ===========  ============  ========  ===========  ========  ===========  ==========================

Each run has a record beside this file under the run's name, and run
``r13-release`` is recorded with ``r12-release``, run ``r16-release`` with
``r15-release``, run ``r17-release`` with ``r18-release``, run ``r24-release`` with
``r23-release``, run ``r26-eco-bench`` with ``r26-eco`` and run ``r27-mutants``
with ``r27-release``. Rows of runs ``r28-development`` and ``r30-development`` give the flow's
final stage, read with sign-off's capacitance factors, not a sign-off run.
