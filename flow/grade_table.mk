# Entries of the grade table (constraints/kamet_ntl_grade.sdc) for the grade
# in KAMET_GRADE, read by the build and by the flow settings. A grade or an
# entry that the table lacks stops make.

GRADE_TABLE_READER := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts/grade_table.py)
# The guard keeps a dump of every variable, as the flow makes, from calling
# the reader without arguments
grade_entry = $(if $(2),$(shell python3 $(GRADE_TABLE_READER) $(1) $(2) || echo GRADE_TABLE_FAILED))

GRADE_NAME                := $(or $(KAMET_GRADE),1180)
GRADE_PERIOD              := $(call grade_entry,$(GRADE_NAME),core_period)
GRADE_CPORTS              := $(call grade_entry,$(GRADE_NAME),cports)
GRADE_SRAM_GATES          := $(call grade_entry,$(GRADE_NAME),sram_gates)
GRADE_SETTINGS            := $(call grade_entry,$(GRADE_NAME),settings)
GRADE_SPARE_ISLANDS       := $(call grade_entry,$(GRADE_NAME),spare_islands)
GRADE_SPARE_COVER_ISLANDS := $(call grade_entry,$(GRADE_NAME),spare_cover_islands)
GRADE_UTILIZATION         := $(call grade_entry,$(GRADE_NAME),utilization)
GRADE_OUTLINE             := $(call grade_entry,$(GRADE_NAME),outline)
GRADE_SOURCES             := $(call grade_entry,$(GRADE_NAME),sources)

ifneq ($(findstring GRADE_TABLE_FAILED,$(GRADE_PERIOD) $(GRADE_CPORTS) $(GRADE_SRAM_GATES) $(GRADE_SETTINGS) \
  $(GRADE_SPARE_ISLANDS) $(GRADE_SPARE_COVER_ISLANDS) $(GRADE_UTILIZATION) $(GRADE_OUTLINE) $(GRADE_SOURCES)),)
$(error grade $(GRADE_NAME): the grade table lacks it or one of its entries)
endif
