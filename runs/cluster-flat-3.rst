=====================================================================
cluster-flat-3: flat timing of the layouts of the mended RTL
=====================================================================

``make l2_cluster-flat`` with 3 threads on the layouts of the RTL of
ccbe413: the top's netlist and parasitics of cluster-signoff-8 and the
slice's of slice-signoff-11, whose layouts make rebuilt byte for byte at
f87336b. The functional runs used the constraints of f87336b and the
shift runs those of eae2b98; the functional constraints are the same in
both. Each run took 20 to 25 minutes.

Result
------

::

    FAIL func SS: setup -4.1 ps, hold +9.3 ps, 3 and 0 endpoints failing, clocks propagated
    PASS func FF: setup +184.4 ps, hold +4.7 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift SS: setup +488.4 ps, hold +9.3 ps, 0 and 0 endpoints failing, clocks propagated
    PASS shift FF: setup +840.5 ps, hold +4.7 ps, 0 and 0 endpoints failing, clocks propagated

The three failing ends at SS::

    -4.1  u_slice0/u_events.in_line[8]$_DFF_P_/D  from u_order.event_fields[8]$_DFF_P_/QN
    -0.5  u_slice7/u_core_port.in_address[15]$_DFF_P_/D  from core_req[467]
    -0.4  u_slice3/u_core_port.in_address[15]$_DFF_P_/D  from core_req[211]

The worst path leaves the ordering point at 1,105.9 ps of clock, crosses
to slice 0 at the west end through six repeaters (390 ps), and spends
73 ps in the slice's port buffer and 104 ps in its hold buffer before the
register, whose clock arrives at 930.5 ps. Sign-off, which times the top
through the slice's Liberty view, passes the same layout with +1.5 ps.
The views are written on the layout tool's extraction, and so still read
the slice's inputs more kindly than flat timing (runs cluster-flat-1 and
cluster-flat-2). Against the layouts of aeb1891 (-6.4 ps on 226 ends)
the miss is smaller and on fewer ends.

Shift mode
----------

A first shift run at SS on the constraints of 6ed309a failed by 5,528.8
ps on 84 ends, the register port's scan flops behind ``scan_en``: with
``scan_en`` free, its paths into the ``reg_clk`` registers fell under the
1,350 ps bound of the clock crossings. The bound of three shift periods
that 6ed309a had removed was written through the port and matched no
path. eae2b98 bounds them from the port itself, and the run above
passes. A probe in the timer on the cluster netlist, before the layout's
parasitics were read, showed the new exception taking those paths
(required 29,894.5 ps against arrival 4,969.1 ps).

Not run
-------

The functional runs were not repeated on the constraints of eae2b98,
whose change touches only the shift mode.
