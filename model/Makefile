# ----------------------------------------------------------------------------
# Makefile : runs the protocol models on their own
# ----------------------------------------------------------------------------

MODEL_DIR   := .
MODEL_BUILD := ../build/model

include model.mk
