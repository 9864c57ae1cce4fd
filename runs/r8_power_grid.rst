R8: static drop and port buffers
================================

The first full sign-off run (on R6) failed ir and electrical::

  fail drop/VDD: 3.8068 % (at most 3), 24 mV at u_bank[1].u_tile.u_waiters.u_regfile.u_macro
  fail drop/VSS: 5.099 % (at most 3), 32.1 mV at u_bank[3].u_tile.u_waiters.u_regfile.u_macro
  fail port_buffers: 47 ports meet logic with no buffer or pad between: axi_araddr[0], ...

The bump list fed VSS at 45 points only, and its rows left the top 50 um of
the die without a VSS bump. The M8 and M9 straps ran at a 25 um pitch,
and the kit's M9 is as resistive as M5 to M7, so the top mesh spread the
current poorly. The straps now run at 6.4 um, and the bumps sit on an
interleaved 50 um array for each rail that covers the whole die. Port
buffers go in after placement and are kept through repair.

====================  ==========  ==========
Sign-off figure       R6 (full1)  R8 (pdn2)
====================  ==========  ==========
drop VDD              3.81%       1.68%
drop VSS              5.10%       1.96%
power                 148.8 mW    149.4 mW
port_buffers          47 ports    pass
====================  ==========  ==========

R8's own layout left one slew miss (0.360 ns against 0.32 on a repair
inverter driving four line-buffer inputs); it did not recur in R9. The
power and drop figures rest on the SRAMs' typical-only views and the
1.2 mW each of the specification, so they are estimates.
