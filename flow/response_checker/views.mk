# partition abstracts, one LEF and a slow and a fast timing view each
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LANE_VIEWS ?= $(VIEWS_ROOT)/build/check_lane/abstract
ENGINE_VIEWS ?= $(VIEWS_ROOT)/build/script_engine/abstract
export PARTITION_LEFS = $(LANE_VIEWS)/check_lane.lef $(ENGINE_VIEWS)/script_engine.lef
export PARTITION_SLOW_LIBS = $(LANE_VIEWS)/check_lane_slow.lib $(ENGINE_VIEWS)/script_engine_slow.lib
export PARTITION_FAST_LIBS = $(LANE_VIEWS)/check_lane_fast.lib $(ENGINE_VIEWS)/script_engine_fast.lib

# routed partition layouts, merged into the top's GDS
LANE_GDS ?= $(VIEWS_ROOT)/build/check_lane/pnr/results/asap7/check_lane/base/6_final.gds
ENGINE_GDS ?= $(VIEWS_ROOT)/build/script_engine/pnr/results/asap7/script_engine/base/6_final.gds
PARTITION_GDS = $(LANE_GDS) $(ENGINE_GDS)
