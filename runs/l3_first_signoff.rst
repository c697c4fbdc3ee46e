L3: first whole sign-off run
============================

The netlist had eight cache entries, the 40-word packet buffer and the overrun
fix; the layout came from the flow of L2 unchanged. The whole sign-off run
passed every check it finished, with one exception:

::

    OPEN  electrical   12 of 13 items passed, 1186 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between:
            acc0_valid, acc1_valid, acc2_valid, acc3_valid, reg_req and 1 more
    PASS  slack        42 of 42 items passed, 1206 s
    PASS  rtl          6 of 6 items passed, 1160 s
    PASS  lvs          7 of 7 items passed, 876 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  ir           2 of 2 items passed, 2231 s

The flow never placed port buffers; repair had put a buffer on most inputs for
their wire length, but not on inputs that drive a clock-gate enable or a
single register nearby. The place stage now runs ``buffer_ports`` on every
signal port after global placement.

The run was stopped after 80 minutes, while the clock, SDC, constraint and
exception checks were still timing every port and crossing. Their figures come
from L4 instead.
