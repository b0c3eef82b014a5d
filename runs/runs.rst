=========
Run table
=========

Every run that decided something, newest last. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 250 ps of setup uncertainty; at
placement the clocks are ideal and nothing but ``repair_design`` has run.
Cells are placed cells without fill, decap or tap cells. Utilization is cells
after scan replacement plus macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 12 9 9 9 9 9 11

   * - Run
     - RTL
     - SLOTS
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / util.
   * - :doc:`first-synthesis`
     - before b9643fe
     - 8
     - placement
     - -1.58
     - -87.2
     - -0.58
     - not routed
     - not routed
     - 54,002 synth. / 47.8%
   * - :doc:`slots-six`
     - 5cd22c7
     - 6
     - placement
     - -1.33
     - -36.2
     - -0.58
     - not routed
     - not routed
     - 52,457 / 48%
   * - :doc:`operands-registered`
     - 7d759f2
     - 6
     - placement
     - -0.32
     - -1.09
     - -0.58
     - not routed
     - not routed
     - 45,967 synth.
   * - :doc:`global-route`
     - working copy
     - 6
     - global route
     - +1.16
     - 0.00
     - +0.16
     - 243
     - not routed
     - 45,967 synth.
   * - :doc:`first-full-pass`
     - 7d759f2
     - 6
     - GDS
     - +1.05 (flow)
     - 0.00
     - +0.034 / +0.021
     - 27
     - 0 (router and kit deck)
     - routed, 49%
   * - scan ports buffered (1c6c866)
     - 7d759f2
     - 6
     - GDS
     - +0.75 (flow); -0.23 at placement
     - 0.00
     - +0.160 / +0.043
     - 53
     - 0 (router)
     - 56,828 routed
   * - :doc:`rtl-comparison`
     - 7d759f2
     - 6
     - placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - sign-off ``rtl`` passes
   * - :doc:`scan-stitch`
     - 7d759f2
     - 6
     - GDS (flow)
     - +1.061 (flow)
     - 0.00
     - +0.156 / +0.062
     - 0
     - 0 (router)
     - 53,059 placed
   * - :doc:`closing`, first run (89f12f4)
     - 2480e5d
     - 6
     - sign-off
     - +1.047
     - 0.00
     - +0.097 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF FAIL: ``electrical``
   * - :doc:`closing`, second run (eebee30)
     - 2480e5d
     - 6
     - sign-off
     - +0.991
     - 0.00
     - +0.288 / +0.103
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS; 55,634 placed, 46.2%
   * - :doc:`release-1.0` (6505b68)
     - 2480e5d
     - 6
     - sign-off, ``--release``
     - +0.991
     - 0.00
     - +0.288 / +0.103
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS, 30 checks with the record
   * - :doc:`area-recovery`, run C (working copy = a35b5a4)
     - 2480e5d
     - 6
     - sign-off
     - +1.041
     - 0.00
     - +0.082 (fast)
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS, 29 checks; 52,175 placed, 5,968 added; power 67.9 mW
   * - :doc:`area-recovery`, run F (scratch, this flow)
     - 2480e5d
     - 6
     - sign-off: slack, electrical, clocks, power
     - +0.961
     - 0.00
     - +0.063 (fast)
     - 0
     - not run
     - 52,246 placed, 6,039 added; power 63.5 mW
   * - :doc:`release-1.1`, second recording run (f22c478)
     - 2480e5d
     - 6
     - sign-off, ``--record``
     - +0.961
     - 0.00
     - +0.257 / +0.063
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS, 29 checks (the first run: LVS error, Magic without ``HOME``); 52,246 placed
   * - :doc:`release-1.1` (a38fffd)
     - 2480e5d
     - 6
     - sign-off, ``--release``
     - +0.961
     - 0.00
     - +0.257 / +0.063
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS, 30 checks with the record; 52,246 placed, 6,039 added; 63.5 mW
   * - :doc:`eco-1.2`, first run (a26e564)
     - 2480e5d + ``eco/``
     - 6
     - ECO on release 1.1's routed layout, sign-off
     - +0.533
     - 0.00
     - +0.063
     - 0
     - 0 (router)
     - equiv, rtl, gatesim and electrical failed: a reused net that the layout had inverted, a port without its hold cell
   * - :doc:`eco-1.2`, second run (e3011b8)
     - 2480e5d + ``eco/``
     - 6
     - ECO, sign-off
     - +0.515
     - 0.00
     - +0.257 / +0.063
     - 0
     - 0 (router and kit deck with the extra rules)
     - 30 checks passed, ``record`` without figures yet; 61 added, 14 removed, 189 nets routed again; 52,293 placed
   * - :doc:`release-1.2` (4e93b50), recording run of 2d6de2e
     - 2480e5d + ``eco/``
     - 6
     - sign-off, ``--record``
     - +0.515
     - 0.00
     - +0.257 / +0.063
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS, 30 checks; views check failed on a script fault, passed after its fix (61bd1e8)
   * - :doc:`release-1.2` (4e93b50)
     - 2480e5d + ``eco/``
     - 6
     - sign-off, ``--release``
     - +0.515
     - 0.00
     - +0.257 / +0.063
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS, 31 checks with ``frozen`` and the record; 52,293 placed; 63.6 mW
   * - :doc:`grade-130`, release 1.2's layout at 7.69 ns
     - 2480e5d + ``eco/``
     - 6
     - sign-off timing
     - -0.305
     - -0.305
     - +0.257 / +0.063
     - 0
     - not run
     - one endpoint misses: a channel queue count into ``u_core_status.enable_q`` (G1)
   * - :doc:`grade-130`, run 1
     - + ``grade130/``
     - 6
     - GDS, sign-off timing
     - -0.043
     - -0.043
     - +0.234 / +0.093
     - 0
     - 0 (router)
     - status class +0.816; a fit multiplier misses; global route read +0.217
   * - :doc:`grade-130`, run 2
     - + ``grade130/``
     - 6
     - GDS, sign-off timing
     - +0.303
     - 0.00
     - +0.356 / +0.139
     - 0
     - 0 (router)
     - repair margins 0.3 / 0.17 ns; SRAM lead of 0.6 ns asked, not reached
   * - :doc:`grade-130`, run 3
     - + ``grade130/``
     - 6
     - GDS, sign-off timing
     - +0.267
     - 0.00
     - +0.426 / +0.123
     - 0
     - 0 (router)
     - 128 SRAM output registers at their pins
   * - :doc:`grade-130`, run 4 (3191a6a)
     - + ``grade130/``
     - 6
     - GDS, whole sign-off
     - +0.389
     - 0.00
     - +0.421 / +0.108
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS, 29 checks; drop-in check failed, 244 pins moved
   * - :doc:`grade-130`, run 5 (5d8afd4)
     - + ``grade130/``
     - 6
     - GDS, sign-off timing
     - +0.242
     - 0.00
     - +0.400 / +0.112
     - 0
     - 0 (router)
     - pins from the 117.5 MHz grade's table; drop-in check passes
   * - :doc:`grade-130`, run 6 (a4693d5)
     - + ``grade130/``
     - 6
     - GDS, sign-off timing
     - +0.428
     - 0.00
     - +0.409 / +0.119
     - 0
     - 0 (router)
     - 352 SRAM output registers and their gates at the pins
   * - :doc:`grade-130`, run 7 (4a013e9)
     - + ``grade130/``
     - 6
     - GDS, sign-off timing
     - +0.409
     - 0.00
     - +0.412 / +0.133
     - 0
     - 0 (router)
     - a shorter delay cell at the ``cfg_clk`` root: its registers 0.11 ns after the ``clk`` registers, not 0.49
   * - :doc:`release-1.3`, first candidate (7083401), recording runs of 10aadb4 and a4693d5
     - 2480e5d + ``eco/`` (+ ``grade130/``)
     - 6
     - sign-off, ``--record``, both grades
     - +0.515 / +0.428
     - 0.00
     - +0.063 / +0.119 (fast)
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS koyukuk_tfp-eco, 30 checks; SIGNOFF PASS koyukuk_tfp_130, 29 checks; 54,377 placed at 130 MHz; 70.2 mW
   * - :doc:`release-1.3`, first candidate (7083401)
     - 2480e5d + ``eco/`` (+ ``grade130/``)
     - 6
     - sign-off, ``--release``, both grades
     - +0.515 / +0.428
     - 0.00
     - +0.063 / +0.119 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-eco, 31 checks; SIGNOFF PASS koyukuk_tfp_130, 30 checks; drop-in check passes
   * - :doc:`release-1.3` (96ded05), recording run of 4a013e9 for 130 MHz
     - + ``grade130/``
     - 6
     - sign-off, ``--record``
     - +0.409
     - 0.00
     - +0.412 / +0.133
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS koyukuk_tfp_130, 29 checks; 53,806 placed; 70.2 mW
   * - :doc:`release-1.3` (96ded05)
     - 2480e5d + ``eco/`` (+ ``grade130/``)
     - 6
     - sign-off, ``--release``, both grades
     - +0.515 / +0.409
     - 0.00
     - +0.063 / +0.133 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-eco, 31 checks; SIGNOFF PASS koyukuk_tfp_130, 30 checks; drop-in check passes
   * - :doc:`compact`, run 1 (83d7ee7)
     - 2480e5d + ``eco/``
     - 6
     - GDS, sign-off timing
     - +0.871
     - 0.00
     - +0.293 / +0.070
     - 0
     - 0 (router)
     - the 117.5 MHz grade's settings on the fixed core; placer raised density to 0.58; 51,984 placed; hold gap 0.095 ns
   * - :doc:`compact`, run 2
     - 2480e5d + ``eco/``
     - 6
     - global route
     - +0.924 (estimate)
     - 0.00
     - +0.295 / +0.114 (estimate)
     - 1
     - not routed
     - density 0.60; one track over at the road table's control pins; the gate stopped it
   * - :doc:`compact`, run 3
     - 2480e5d + ``eco/``
     - 6
     - global route
     - not read
     - not read
     - not read
     - 1
     - not routed
     - Metal2 reserve 0.30: the edge's capacity unchanged; dropped
   * - :doc:`compact`, run 4 (342c5da)
     - 2480e5d + ``eco/``
     - 6
     - GDS, whole sign-off up to the extra DRC rules
     - +0.842
     - 0.00
     - +0.210 / +0.099
     - 0
     - 0 (router)
     - road table 1.8 um lower; 51,858 placed; hold gap 0.142 ns at the road table's data inputs
   * - :doc:`compact`, run 5 (b273502)
     - 2480e5d + ``eco/``
     - 6
     - GDS, global route
     - +0.907 (estimate)
     - 0.00
     - +0.315 / +0.147 (estimate)
     - 0
     - 0 (router)
     - hold margin 0.15 ns; 933 hold cells at the tree; 52,893 placed; hold gap 0.142 ns, covered
   * - :doc:`compact`, run 5, recording run of b273502
     - 2480e5d + ``eco/``
     - 6
     - sign-off, ``--record``
     - +0.884
     - 0.00
     - +0.325 / +0.115
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS koyukuk_tfp_compact, 29 checks; 52,893 placed; 62.6 mW; utilization 60.16%
   * - :doc:`release-1.4` (b089bbd)
     - 2480e5d + ``eco/`` (+ ``grade130/``)
     - 6
     - sign-off, ``--release``, three configurations
     - +0.515 / +0.409 / +0.884
     - 0.00
     - +0.063 / +0.133 / +0.115 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-eco, 31 checks; koyukuk_tfp_130, 30; koyukuk_tfp_compact, 30; final DEFs byte for byte
   * - :doc:`banked`, placement, both facings (0c62c98)
     - 2480e5d + ``eco/`` + ``grade130/`` + ``banked/``
     - 6
     - placement, SRAM read paths
     - road bank 0 +1.289 / +0.579 (ideal clocks)
     - not read
     - not read
     - not routed
     - not routed
     - banks facing the channel against bank 1 facing the logic; the channel facing kept
   * - :doc:`banked`, run 1 (0c62c98, 80152e4)
     - as above
     - 6
     - GDS, sign-off ``--release``
     - +0.767
     - 0.00
     - +0.389 / +0.085
     - 0
     - 1 M2.b notch at the result buffer (kit deck)
     - 11 loads on the fit lane's root clock buffer mended; mutants 25 of 30 without ``bank_reset``; hold gap 0.118 ns
   * - :doc:`banked`, run 2 (2b46e8e)
     - as above
     - 6
     - GDS, sign-off ``--release``
     - +0.849
     - 0.00
     - +0.078 (fast)
     - 0
     - 0 (kit deck); router check 311 and one antenna net on the kit's views
     - SRAM LEF copies with pins to 0.52 um; dropped
   * - :doc:`banked`, run 3 (180f59a)
     - as above
     - 6
     - GDS, sign-off ``--release``
     - +1.187
     - 0.00
     - +0.059 (fast)
     - 0
     - 2 M2.b notches at the result buffer (kit deck)
     - no ``cfg_clk`` delay cell; same-net neighbours of the turned buffer found as the cause
   * - :doc:`banked`, run 4 (5865143)
     - as above
     - 6
     - GDS, sign-off ``--release``
     - +0.819
     - 0.00
     - +0.306 / +0.069
     - 0
     - 0 (router and kit deck)
     - alternate tie nets at the result buffer; 52,985 placed; 69.8 mW; utilization 49.32%; mutants 25 of 30 at a release
   * - :doc:`release-1.5` (a69b8ad)
     - 2480e5d + ``eco/`` (+ ``grade130/``, + ``banked/``)
     - 6
     - sign-off, ``--release``, four configurations
     - +0.515 / +0.409 / +0.884 / +0.819
     - 0.00
     - +0.063 / +0.133 / +0.115 / +0.069 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-eco, 31 checks; koyukuk_tfp_130, 30; koyukuk_tfp_compact, 30; SIGNOFF FAIL koyukuk_tfp_130_banked, 30 passed, failed: mutants (pending); final DEFs byte for byte
   * - :doc:`release-1.6` (7dc3f83)
     - 2480e5d + ``eco/`` (+ ``grade130/``, + ``banked/``)
     - 6
     - sign-off, ``--release``, four configurations, ``registers`` extended
     - +0.515 / +0.409 / +0.884 / +0.819
     - 0.00
     - +0.063 / +0.133 / +0.115 / +0.069 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-eco, 31 checks; koyukuk_tfp_130, 30; koyukuk_tfp_compact, 30; koyukuk_tfp_130_banked, 31; banked mutants 26 of 30 on the locked runs; final DEFs byte for byte
   * - :doc:`spares`, first run (incremental routing)
     - 2480e5d + ``eco/``
     - 6
     - spare stage on release 1.2's routed layout
     - +0.510
     - 0.00
     - +0.064 (fast)
     - 0
     - 0 (router)
     - 68 islands; 738 nets rerouted, 208 of them start nets (17 clock leaves)
   * - :doc:`spares`, third run (d3e9338)
     - 2480e5d + ``eco/``
     - 6
     - spare stage, held-net routing
     - +0.503
     - 0.00
     - +0.065 (fast)
     - 0
     - 0 on routed nets (router)
     - 528 nets rerouted, the new and split ones; sign-off ``grid`` failed on the refilled rows
   * - :doc:`spares`, fourth run (b0a8c27)
     - 2480e5d + ``eco/``
     - 6
     - sign-off, recording run
     - +0.503
     - 0.00
     - +0.065 (fast)
     - 0
     - 0 (router and kit deck, extra rules)
     - SIGNOFF PASS koyukuk_tfp-spares, 30 checks; 53,721 placed with 1,428 island cells; 46.50%
   * - :doc:`release-1.7` (dfe01b5)
     - 2480e5d + ``eco/`` (+ ``grade130/``, + ``banked/``)
     - 6
     - sign-off, ``--release``, four configurations, spare-cell islands in the 117.5 MHz grade
     - +0.503 / +0.409 / +0.884 / +0.819
     - 0.00
     - +0.065 / +0.133 / +0.115 / +0.069 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-spares, 31 checks; koyukuk_tfp_130, 30; koyukuk_tfp_compact, 30; koyukuk_tfp_130_banked, 31; 528 nets rerouted by the spare stage; the other three DEFs byte for byte
   * - :doc:`version2`, first run (this build)
     - 2480e5d + ``eco/`` + ``eco/version2/``
     - 6
     - revision 2 in metal on release 1.7's routed layout
     - +0.499
     - 0.00
     - +0.065 (fast)
     - 0
     - 0 on routed nets (router); 0 (kit deck)
     - 14 spare cells of 5 islands; 35 nets rerouted, the changed ones; masks Metal2 to Metal5, Via1 to Via4; every check but ``record`` passed
   * - :doc:`version2`, recording run (ae63ec7)
     - 2480e5d + ``eco/`` + ``eco/version2/``
     - 6
     - sign-off, recording run
     - +0.499
     - 0.00
     - +0.065 (fast)
     - 0
     - 0 (router and kit deck, extra rules)
     - SIGNOFF PASS koyukuk_tfp-version2, 31 checks; final DEF 0aa5fa38; ``masks-check`` failed on a missing release 1.7 GDS (mended in dda5adb)
   * - :doc:`release-1.8` (dda5adb)
     - 2480e5d + ``eco/`` + ``eco/version2/`` (+ ``grade130/``, + ``banked/``)
     - 6
     - sign-off, ``--release``, four configurations, revision 2 in metal in the 117.5 MHz grade
     - +0.499 / +0.409 / +0.884 / +0.819
     - 0.00
     - +0.065 / +0.133 / +0.115 / +0.069 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-version2, 32 checks; koyukuk_tfp_130, 30; koyukuk_tfp_compact, 30; koyukuk_tfp_130_banked, 31; 35 nets rerouted, masks Metal2 to Metal5 and Via1 to Via4; the other three DEFs byte for byte
   * - :doc:`release-1.9`, respin's first recording run (25e0353)
     - 2480e5d + ``eco/`` + ``eco/version2/`` + ``repair/``
     - 6
     - new layout, sign-off, ``--record``
     - +0.957
     - 0.00
     - +0.075 (fast)
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS koyukuk_tfp-respin, 29 checks; the drop-in check against release 1.8's LEF failed: 227 pins moved (mended in 6cd1780, pins from the base layout's table)
   * - :doc:`release-1.9`, banked grade's first recording run (25e0353)
     - 2480e5d + ``eco/`` + ``grade130/`` + ``repair/`` + ``banked/``
     - 6
     - global route
     - +0.617
     - 0.00
     - +0.120 (fast)
     - 4 tracks on 4 gcell edges, all with free tracks
     - not routed
     - global-route gate failed in the die's east margin beside matrix bank 1 (mended in 996c7cc, stack one halo short of the edge)
   * - :doc:`release-1.9`, recording runs (25e0353; banked 996c7cc; respin 6cd1780)
     - 2480e5d + ``eco/`` (+ ``eco/version2/``, + ``grade130/``, + ``banked/``) + ``repair/``
     - 6
     - new layouts, sign-off, ``--record``, four configurations
     - +0.961 / +0.343 / +0.918 / +0.627
     - 0.00
     - +0.087 / +0.124 / +0.105 / +0.069 (fast)
     - 0
     - 0 (router and kit deck with the extra rules)
     - SIGNOFF PASS koyukuk_tfp-respin, 29 checks; koyukuk_tfp_130, 29; koyukuk_tfp_compact, 29; koyukuk_tfp_130_banked, 30; final DEFs 99b3d878, 26d55364, 2ebffa6c, 5f3ed47f
   * - :doc:`release-1.9` (bb91214)
     - 2480e5d + ``eco/`` (+ ``eco/version2/``, + ``grade130/``, + ``banked/``) + ``repair/``
     - 6
     - sign-off, ``--release``, four configurations, each laid out anew
     - +0.961 / +0.343 / +0.918 / +0.627
     - 0.00
     - +0.087 / +0.124 / +0.105 / +0.069 (fast)
     - 0
     - 0 (router and kit deck)
     - SIGNOFF PASS koyukuk_tfp-respin, 30 checks; koyukuk_tfp_130, 30; koyukuk_tfp_compact, 30; koyukuk_tfp_130_banked, 31; final DEFs the recording runs' byte for byte; drop-in checks pass against release 1.8's LEF
