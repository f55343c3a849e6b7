.. ---------------------------------------------------------------------------
.. README.rst  Benxi-EPD run table
.. ---------------------------------------------------------------------------

================
Benxi-EPD runs
================

1 Records
=========

Every run that decided something, failed ones too, has a record of its own in
this folder, one ``.rst`` file a run. A record gives the failing paths or the
sign-off report's lines, the diagnosis, the fix that followed and the figures
before and after, and it says what failed or went unchecked.

2 Run table
===========

The following table lists the runs. Times are in ps, Overflow is the
global-route overflow (for an ECO, that of its incremental global route), DRC
the count of router and deck violations, Area the standard-cell area in um2
and Cells the placed standard cells, both without fill, tap and decap cells.
Commit is the commit that the run was built from. From run Spare cells on,
Area and Cells include the spare cells.

=================  =============  =====  =======  =====  ========  ===  ======  =======  ===========
Run                Stage reached  WNS    TNS      Hold   Overflow  DRC  Area    Cells    Commit
=================  =============  =====  =======  =====  ========  ===  ======  =======  ===========
Trial synthesis    synthesis      -121   -49,714                        23,876  165,962  uncommitted
First placement    placement      +21    0        +3                    26,705  175,636  uncommitted
Three lanes        placement      -48    -933     +2                    18,646  124,072  af04630
First route        GDS            +0.4   0        +1.0   17        0    19,289  130,106  e857a85
First sign-off     sign-off       +4.3   0        +1.7   17        0    19,289  130,106  ed325e4
Timing margin      final          +20.4  0        +2.2   4         0    19,304  130,069  024f0e1
Power grid         final          +16.5  0        +6.2   32        0                      ef70439
Hold, leaf order   final          +17.5  0        +6.3   9         0    19,107  127,133  4aca1e6
Clock trunk        clock tree     +20.0  0        +5.3                                    4dc8e23
Kit's abstract     final report   +21.2  0        +3.7   5         0    19,362  130,078  b37eb3d
ECO stage, A       GDS            +0.4   0        +7.9   17        0    19,316  130,469  e9bda13
ECO stage, B       GDS            +20.4  0        +8.1   4         0    19,321  130,303  e9bda13
Closure sign-off   sign-off       +27.0  0        +9.0   48        0    19,131  127,347  f782b4e
Release 1.0        sign-off       +27.0  0        +9.0   48        0    19,131  127,347  22d69ec
Kit's abstract, 8  final report   +21.1  0        +9.3   48        0    19,131  127,349  uncommitted
Kit's abstract, 4  final report   +21.1  0        +9.3   48        0    19,131  127,349  uncommitted
Release 1.1        sign-off       +27.0  0        +9.0   48        0    19,131  127,349  597be55
LLR Q5.2 ECO       sign-off       +27.0  0        +10.2  0         0    19,136  127,426  ed6d3ff
Release 1.2        sign-off       +27.0  0        +10.2  0         0    19,136  127,426  467600f
No spares          final report   +23.2  0        +8.8   11        0    19,031  126,213  c937e77
Spare cells        sign-off       +26.2  0        +8.6   12        0    19,343  128,852  fe341e6
Damping region     global route                          184                              uncommitted
Congestion route   final report   +16.7  0        +8.0   2         0                      uncommitted
Spare cells, 2     sign-off       +26.2  0        +8.6   12        0    19,343  128,852  305b0bb
Release 2.0        sign-off       +26.2  0        +8.6   12        0    19,343  128,852  9cbb312
Clip ECO, A        sign-off part  +26.2  0        +8.6   0         0    19,343  128,852  d661668
Clip ECO record    sign-off       +26.2  0        +8.6   0         0    19,343  128,852  a350cbf
Release 2.1        sign-off       +26.2  0        +8.6   0         0    19,343  128,852  e99533f
Power baseline     power check                                                           f906f6b
Working build      sign-off       +40.2  0        +8.3   8         0    18,298  116,578  e5c2595
Release 3.0        sign-off       +40.2  0        +8.3   8         0    18,298  116,578  a8d989e
Corner blockage    global route   +10.2  0        +8.7   3                                uncommitted
Corner blockage 2  global route   +15.1  0        +8.0   35                               uncommitted
Shift power        power                                                                 3757664
Release 3.0 again  sign-off       +40.2  0        +8.3   8         0    18,298  116,578  2c75862
Bench sign-off     sign-off       +40.2  0        +8.3   8         0    18,298  116,578  fb1d059
Bench sign-off 2   sign-off       +40.2  0        +8.3   8         0    18,298  116,578  da642d5
Shared slots A     sign-off       +23.1  0        +11.9  13        0    18,039  115,756  1140a72
Shared slots B     clock check    +24.7  0        +11.8  15        0                      bba6b15
Shared slots       sign-off       +31.8  0        +11.8  0         0    18,171  117,628  826f958
Release 3.0 slots  sign-off       +31.8  0        +11.8  0         0    18,171  117,628  2bc1c8a
=================  =============  =====  =======  =====  ========  ===  ======  =======  ===========
