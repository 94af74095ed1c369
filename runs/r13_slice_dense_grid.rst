Slice with dense M6 supply lines, and the trunk routed first
============================================================

r13 took the last step of r12's plan for the IR drop: VDD and VSS pairs of
M6 supply lines every 1.28 um (20 tracks) in place of 5.12 um, and M5
straps over each macro every 0.864 um with 0.072 um between them. It also
routed the clock trunk in detail ahead of the other nets (``trunk_window``
in ``flow/config/route.tcl``), which in a trial on r12's global route had
taken the rules check's trunk count from 71 segments (54.8 um) to 11
(3.8 um), with setup 5.6 ps lower and no router violation.

The slice routed with no router violation, but with setup at -42.2 ps and
-2,140 ps TNS at SS in the flow's report, against -0.4 ps in r12:

.. code-block:: text

   place2112/Y (BUFx10_ASAP7_75t_L)   fanout 83, 79.3 fF       888.6
   place2110/A (BUFx6f_ASAP7_75t_SL)  slew 309.2, wire 101.4    990.0
   endpoint u_mapping_cache.lru_way[40]_reg                     slack -42.2

The fill slot's set index fans out to the 256 valid and LRU bits of both
ways, and with a quarter more M6 tracks and over half of M5 over the way
SRAMs taken by supply shapes, one branch of that net ran 101 ps. Global
routing already read -55.9 ps, and its repair did not change it. The ECO
stage's setup repair then stopped with a segmentation fault in
``repair_timing -setup``, so r13 has no final database.

We went back to r12's grid (M6 pairs every 5.12 um, macro straps every
1.296 um), which leaves the IR drop at about 0.94% against 0.6% as a listed
miss, and kept the trunk pass. Registering the fill's set index ahead of
the decode, which the slice's worst path has asked for since the first
placement, would make room for the denser grid; it is an RTL change that
this pass did not make.
