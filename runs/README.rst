.. ===========================================================================
.. README.rst  Table of runs and their records
.. ===========================================================================

Runs
====

Every run that decided something is listed below, with its stage, timing
and size figures. Setup and hold are the worst slacks at the ss and ff
corners in ``func``; before the clock tree they are taken with ideal clocks
and estimated wires. Each run has a short record beside this file.

====  ============================  ========  ===========  ======  ========  ========  ===  =================  ============
run   what                          commit    stage        WNS ns  TNS ns    hold ns   DRC  overflow           area
====  ============================  ========  ===========  ======  ========  ========  ===  =================  ============
1     first synthesis, LANES = 16   e0a205e   synthesis    —       —         —         —    —                  58,360 cells
2     integration and elaboration   fc15e69   RTL          —       —         —         —    —                  —
3     first placement               edec779   placement    +0.878  0.000     +0.16     —    not routed         46.2%
4     first route                   c410925   GDS          +0.588  0.000     +0.107    0    0                  46.3%
5     whole sign-off, SIGNOFF PASS  c491469   sign-off     +0.588  0.000     +0.107    0    0                  46.3%
6     sign-off of the fix, no DRC   a518f59   sign-off     +0.595  0.000     +0.125    —    0                  —
7     sign-off of the fix           a944673   sign-off     +0.595  0.000     +0.125    0    0                  —
8     sign-off, store by codeword   74dac98   sign-off     +0.472  0.000     +0.106    0    0                  46.5%
9     rebuilt, new machine          2c0ed9d   sign-off     +0.472  0.000     +0.106    0    0                  46.5%
10    sign-off, setup margin        5978d23   sign-off     +1.317  0.000     +0.135    0    0                  46.9%
11    kit-update ECO                8d3ff53   ECO          +1.182  0.000     +0.137    0    0, 734 reserve     47.4%
12    frozen sign-off, release      c9529c7   sign-off     +1.317  0.000     +0.135    0    0                  46.9%
13    ECO sign-off, release         bcc982c   sign-off     +1.182  0.000     +0.137    0    0                  47.4%
14    release 1.0, frozen           ae0938c   sign-off     +1.317  0.000     +0.135    0    0                  46.9%
14    release 1.0, ECO              ae0938c   sign-off     +1.182  0.000     +0.137    0    0                  47.4%
15    record renewed, frozen        343ae0b   sign-off     +1.317  0.000     +0.135    0    0                  46.9%
15    record renewed, ECO           343ae0b   sign-off     +1.182  0.000     +0.137    0    0                  47.4%
16    release 1.1, stopped: loops   b8a7219   sign-off     —       —         —         —    0                  —
16    release 1.1, stopped: RC      4ac2c75   sign-off     —       —         —         —    0                  —
16    release 1.1 ECO, recorded     f22cb31   sign-off     +1.182  0.000     +0.137    0    0                  47.4%
17    release 1.1, stopped: halt    f2de8a2   sign-off     +1.317  0.000     +0.135    0    0                  46.9%
17    release 1.1, frozen           419a850   sign-off     +1.317  0.000     +0.135    0    0                  46.9%
17    release 1.1, ECO              419a850   sign-off     +1.182  0.000     +0.137    0    0                  47.4%
17    release 1.1, LAST_ERROR ECO   419a850   sign-off     +1.182  0.000     +0.137    0    0                  47.4%
18    layout check, partial fixes   4c28a5b   GDS          +1.588  0.000     +0.120    —    0                  —
18    layout check, all RTL fixes   6df72fa   GDS          +1.425  0.000     +0.096    —    0                  —
18    corrected RTL, frozen         d7f55aa   sign-off     +1.425  0.000     +0.096    0    0                  47.0%
18    corrected RTL, ECO            d7f55aa   sign-off     +0.766  0.000     +0.108    0    0                  47.4%
====  ============================  ========  ===========  ======  ========  ========  ===  =================  ============

Records:

- ``01_first_synthesis.rst``
- ``02_integration.rst``
- ``03_first_placement.rst``
- ``04_first_route.rst``
- ``05_signoff.rst``
- ``06_signoff_after_fix.rst``
- ``07_signoff_llr_abort_fix.rst``
- ``08_signoff_spread_store.rst``
- ``09_rebuild_new_machine.rst``
- ``10_signoff_setup_margin.rst``
- ``11_eco.rst``
- ``12_signoff_closure.rst``
- ``13_eco_signoff.rst``
- ``14_release.rst``
- ``15_record.rst``
- ``16_last_error_eco.rst``
- ``17_release_1_1.rst``
- ``18_corrections.rst``
