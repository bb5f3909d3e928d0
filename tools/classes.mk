# worst path of each class at every level and in flat timing, functional
# mode, slow and fast corners, one laypnr session each, on the sign-off
# command's netlists and parasitics

CLASSES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLASSES_DIR ?= $(CLASSES_ROOT)/build/classes
CLASSES_TOOL ?= $(shell command -v laypnr)
CLASSES_THREADS ?= 2
CLASSES_SIGNOFF ?= $(CLASSES_ROOT)/build/signoff
CLASSES_CORNERS = SS FF
CLASSES_LEVELS = check_lane script_engine response_checker flat
CLASSES_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

classes_cells = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(CLASSES_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*)))
classes_view_corner = $(if $(filter SS,$(1)),slow,fast)

classes_liberty_check_lane = $(call classes_cells,$(1)) $(CLASSES_LIBERTY_DIR)/fakeram_256x128.lib
classes_liberty_script_engine = $(call classes_cells,$(1)) $(CLASSES_LIBERTY_DIR)/fakeram_256x64.lib \
  $(CLASSES_LIBERTY_DIR)/fakeram7_64x256.lib
classes_liberty_response_checker = $(call classes_cells,$(1)) \
  $(CLASSES_ROOT)/build/check_lane/abstract/check_lane_$(call classes_view_corner,$(1)).lib \
  $(CLASSES_ROOT)/build/script_engine/abstract/script_engine_$(call classes_view_corner,$(1)).lib
classes_liberty_flat = $(call classes_liberty_check_lane,$(1)) $(CLASSES_LIBERTY_DIR)/fakeram_256x64.lib \
  $(CLASSES_LIBERTY_DIR)/fakeram7_64x256.lib

classes_netlists_check_lane = $(CLASSES_SIGNOFF)/check_lane/layout/final.v
classes_netlists_script_engine = $(CLASSES_SIGNOFF)/script_engine/layout/final.v
classes_netlists_response_checker = $(CLASSES_SIGNOFF)/response_checker/layout/final.v
classes_netlists_flat = $(classes_netlists_check_lane) $(classes_netlists_script_engine) $(classes_netlists_response_checker)

classes_spefs = - $(CLASSES_SIGNOFF)/$(1)/parasitics/$(2).spef
classes_spefs_flat = $(foreach lane,u_lane_0 u_lane_1 u_lane_2 u_lane_3,$(lane) $(CLASSES_SIGNOFF)/check_lane/parasitics/$(1).spef) \
  u_script_engine $(CLASSES_SIGNOFF)/script_engine/parasitics/$(1).spef \
  $(call classes_spefs,response_checker,$(1))

classes_sdc_flat = $(CLASSES_ROOT)/constraints/response_checker_func_flat.sdc
classes_top_flat = response_checker

.PHONY: path-classes

path-classes:
	@test -n "$(CLASSES_TOOL)" || { echo "path classes: laypnr is not on PATH"; exit 1; }
	@mkdir -p $(CLASSES_DIR)
	@failed=""; \
	for level in $(CLASSES_LEVELS); do \
	  for corner in $(CLASSES_CORNERS); do \
	    $(MAKE) --no-print-directory -f $(CLASSES_ROOT)/tools/classes.mk path-classes-$$level-$$corner || failed="$$failed $$level-$$corner"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "path classes: failed:$$failed"; exit 1; }

# $(1) level, $(2) corner
define classes_run
.PHONY: path-classes-$(1)-$(2)
path-classes-$(1)-$(2):
	@rm -f $(CLASSES_DIR)/$(1)_$(2).txt
	@for file in $$(call classes_liberty_$(1),$(2)) $$(or $$(classes_netlists_$(1)),) \
	    $$(filter-out - u_%,$$(if $$(filter flat,$(1)),$$(call classes_spefs_flat,$(2)),$$(call classes_spefs,$(1),$(2)))); do \
	  test -s $$$$file || { echo "path classes $(1) $(2): FAIL (missing input $$$$file)"; exit 1; }; \
	done
	cd $(CLASSES_ROOT) && CLASS_LIBERTY="$$(strip $$(call classes_liberty_$(1),$(2)))" \
	  CLASS_NETLISTS="$$(classes_netlists_$(1))" \
	  CLASS_TOP=$$(or $$(classes_top_$(1)),$(1)) \
	  CLASS_SPEFS="$$(strip $$(if $$(filter flat,$(1)),$$(call classes_spefs_flat,$(2)),$$(call classes_spefs,$(1),$(2))))" \
	  CLASS_SDC=$$(or $$(classes_sdc_$(1)),$(CLASSES_ROOT)/constraints/$(1)_func.sdc) \
	  CLASS_REPORT=$(CLASSES_DIR)/$(1)_$(2).txt \
	  $(CLASSES_TOOL) -exit -no_init -threads $(CLASSES_THREADS) scripts/path_classes.tcl > $(CLASSES_DIR)/$(1)_$(2).log 2>&1
	@test -s $(CLASSES_DIR)/$(1)_$(2).txt || { echo "path classes $(1) $(2): FAIL (no report, see $(CLASSES_DIR)/$(1)_$(2).log)"; exit 1; }
	@awk -F '\t' -v run="$(1) $(2)" '$$$$3 == "-" { next } { printf "%-24s %-6s %-26s %9s  %s -> %s\n", run, $$$$1, $$$$2, $$$$3, $$$$4, $$$$5 }' $(CLASSES_DIR)/$(1)_$(2).txt
endef

$(foreach level,$(CLASSES_LEVELS),$(foreach corner,$(CLASSES_CORNERS),$(eval $(call classes_run,$(level),$(corner)))))
