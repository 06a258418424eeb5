# Kamet-NTL speed grades

# Pick the grade's core period, crossing bound and scan port shares
# The grade comes from KAMET_GRADE in the environment, or from a Tcl
# variable of that name that the reader sets. Releases 1.0 and 1.1 are the
# 1.18 GHz grade. At 1.30 GHz the scan ports keep the UTP share of the core
# period, 340 of 769 ps. The layout's own constraints give scan_en the
# share named flow_scan_en_share (see the layout constraints). Release 2.1
# (1300_lp) is the 1.30 GHz grade with a clock gate for each SRAM, and
# release 2.2 (1300_spare) that with spare cells; both keep the grade's
# figures.
set kamet_grade 1180
if {[info exists ::env(KAMET_GRADE)]} {
    set kamet_grade $::env(KAMET_GRADE)
}
if {[info exists ::KAMET_GRADE]} {
    set kamet_grade $::KAMET_GRADE
}
set kamet_grades {
    1180 {core_period 847 crossing_bound 847 scan_share 0.4 flow_scan_en_share 0.4}
    1300 {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0}
    1300_lp {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0}
    1300_spare {core_period 769 crossing_bound 769 scan_share 0.4422 flow_scan_en_share 0.0}
}
if {![dict exists $kamet_grades $kamet_grade]} {
    error "kamet_ntl: no speed grade $kamet_grade"
}
set core_period [dict get $kamet_grades $kamet_grade core_period]
set crossing_bound [dict get $kamet_grades $kamet_grade crossing_bound]
set scan_share [dict get $kamet_grades $kamet_grade scan_share]
set flow_scan_en_share [dict get $kamet_grades $kamet_grade flow_scan_en_share]
