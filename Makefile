# ---------------------------------------------------------------
# Makefile : irsina_ntt build, checks and sign-off
# ---------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/stages_late.mk
