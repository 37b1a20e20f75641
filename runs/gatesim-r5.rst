Gate-level bench on run r5's netlists
=====================================

The register run drives ``CRC_ERRORS`` to 0xFFFF since commit 0a8de83, which took it
from under 1 us to 62 us of simulated time. Sign-off repeats every bench run on the
netlists, so we ran its gatesim check alone on r5's synthesized and final netlists
with the bench as committed at 333ce05::

    signoff run signoff/steatite_ll.toml --only gatesim --out build/signoff/gatesim-r5

It passed all 24 items (the twelve runs on each netlist, each from three random
starts and from all ones) in 1,980 s, beside a clock-tree run on eight threads::

    PASS  gatesim      24 of 24 items passed, 1980 s

The register run passed on both netlists, so the open item on its time in gate-level
simulation is closed. The r5 netlists are from the RTL freeze commit's synthesis, not
from a run with the new clock network.
