VIEWS_TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_EXE
include $(VIEWS_TOOLS_ROOT)/tools/tools.mk
endif

# SESSIONS
# The hand-off views and their check run each of their sessions in the router, one thread a
# session, several sessions side by side.
VIEWS_THREADS ?= 1
VIEWS_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
