# Kamet-NTL grades

# The grade table: one row for each grade, read here for the timing and by
# the build, the flow settings and the project's checks for the rest
# (scripts/grade_table.py reads it for them)
#   core_period, crossing_bound  clk_core period and crossing bound in ps
#   scan_share                   the scan ports' share of their clock
#   flow_scan_en_share           the share that the layout's own constraints
#                                give scan_en (see the layout constraints)
#   cports                       CPort count (the RTL default is 20)
#   sram_gates                   1 gives each SRAM a clock gate
#   settings                     flow settings files (flow/config_NAME.mk)
#                                read on top of flow/config.mk, in order
#   spare_islands                spare islands in all, 0 for none, and of
#   spare_cover_islands          them those placed where function cells lie
#                                farthest from an island
#   utilization                  target utilization of the outline in %,
#                                and for a frozen outline the fill of the
#                                grade's netlist, which the floorplan check
#                                holds to within half a point
#   outline                      frozen core in rows and sites, or empty
#                                while the outline is solved from the netlist
#   sources                      RTL source set: rtl (release 1.0), eco1
#                                (release 1.1) or fix1 (release 1.1 with
#                                the transmit word and egress fixes)
# The grade comes from KAMET_GRADE in the environment, or from a Tcl
# variable of that name that the reader sets. Releases 1.0 and 1.1 are the
# 1.18 GHz grade. At 1.30 GHz the scan ports keep the UTP share of the core
# period, 340 of 769 ps. Release 2.1 (1300_lp) is the 1.30 GHz grade with a
# clock gate for each SRAM, release 2.2 (1300_spare) that with spare cells,
# release 2.3 (1300_fix) that with the fix1 sources, and release 3.0
# (c16) is release 2.3 at 16 CPorts in an outline of its own; all keep the
# grade's timing figures.
set kamet_grade 1180
if {[info exists ::env(KAMET_GRADE)]} {
    set kamet_grade $::env(KAMET_GRADE)
}
if {[info exists ::KAMET_GRADE]} {
    set kamet_grade $::KAMET_GRADE
}
set kamet_grades {
    1180 {core_period 847 crossing_bound 847 scan_share 0.4 flow_scan_en_share 0.4
        cports 20 sram_gates 0 settings {} spare_islands 0 spare_cover_islands 0
        utilization 63 outline {436 9056}
        sources rtl}
    1300 {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0
        cports 20 sram_gates 0 settings {1300} spare_islands 0 spare_cover_islands 0
        utilization 63 outline {436 9056}
        sources eco1}
    1300_lp {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0
        cports 20 sram_gates 1 settings {1300 1300_lp} spare_islands 0 spare_cover_islands 0
        utilization 63 outline {436 9056}
        sources eco1}
    1300_spare {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0
        cports 20 sram_gates 1 settings {1300 1300_lp 1300_spare} spare_islands 39 spare_cover_islands 6
        utilization 63 outline {436 9056}
        sources eco1}
    1300_fix {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0
        cports 20 sram_gates 1 settings {1300 1300_lp 1300_spare} spare_islands 39 spare_cover_islands 6
        utilization 64 outline {436 9056}
        sources fix1}
    c16 {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0
        cports 16 sram_gates 1 settings {1300 1300_lp 1300_spare} spare_islands 33 spare_cover_islands 6
        utilization 64 outline {396 8153}
        sources fix1}
}
if {![dict exists $kamet_grades $kamet_grade]} {
    error "kamet_ntl: no speed grade $kamet_grade"
}
set core_period [dict get $kamet_grades $kamet_grade core_period]
set crossing_bound [dict get $kamet_grades $kamet_grade crossing_bound]
set scan_share [dict get $kamet_grades $kamet_grade scan_share]
set flow_scan_en_share [dict get $kamet_grades $kamet_grade flow_scan_en_share]
