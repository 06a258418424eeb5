Kamet-NTL
=========

Kamet-NTL is the UniPro network and transport layer of a UFS device
controller, built in ASAP7 with two receive and two transmit lanes. The
20-CPort block with 40 SRAM macros runs at 1.18 GHz in releases 1.0 and
1.1 and at 1.30 GHz from release 2.0 on, and the 16-CPort derivative
with 32 SRAM macros (release 3.0) runs at 1.30 GHz.

========================================================  ==========================================================
document                                                  use it for
========================================================  ==========================================================
`Kamet-NTL interface <interface.rst>`_                    ports, registers, link format and protocol rules
`Kamet-NTL specification <specification.rst>`_            data flow, pipelines, clocking, floorplan and targets
`Kamet-NTL integration notes <integration.rst>`_          clocks, resets, engine duties, programming and views
`Kamet-NTL internal structure <structure.rst>`_            signals between the RTL units
`Kamet-NTL design review <design_review.rst>`_             review findings, their fixes and covering runs
`Kamet-NTL pin order <pins.rst>`_                          pin order of every edge, written by the layout flow
`Pin order, 16-CPort derivative <pins_c16.rst>`_          the same for the 16-CPort derivative
========================================================  ==========================================================
