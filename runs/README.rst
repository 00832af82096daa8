Runs
====

Each row is one run of the flow or of the sign-off that decided something.
Slack is at SS in the flow's own timing unless the row is a sign-off run,
which times every mode at SS and FF on extracted parasitics. Area is the
standard-cell area. The records below the table give the cause and the fix.

=====  ===================  ==============  ========  =========  ========  ========  =====  ========  ======
run    what                 stage reached   WNS ps    TNS ps     hold ps   overflow  DRC    area um2  cells
=====  ===================  ==============  ========  =========  ========  ========  =====  ========  ======
1      first synthesis      synthesis       -92.6     -16,396                                8,657     57,463
2      layout, first grid   GDS             +8.9      0          +10.2     0         0      11,448    57,529
S1     sign-off of run 2    full            +13.8     0          +6.3      0         196    11,448
3      layout, dense grid   GDS             +4.3      0          +9.7      0         0      11,366    57,529
S2     sign-off of run 3    full            +11.1     0          +9.1      0         0      11,366
4      leaf clusters of 16  GDS             -19.7     -973       +5.5      0         0
S3     run 3 again          full            +11.1     0          +9.1      0         0      11,366
=====  ===================  ==============  ========  =========  ========  ========  =====  ========  ======

S3 is the same layout as run 3, rebuilt from the committed files with an
identical DEF, signed off with ``--record``; it wrote ``runs/signoff.csv``
and leaves only the two clock items open.

Run 1 is synthesis's own estimate with ideal clocks and fan-out wires. The
DRC column of the flow runs is the router's count; of the sign-off runs, the
KLayout deck's markers in rules that stock blocks do not break.
