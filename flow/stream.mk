# ----------------------------------------------------------------------
# stream.mk  GDS stage target, read after stage.mk
# ----------------------------------------------------------------------

.PHONY: stream
stream:
	$(PROJECT_DIR)/flow/stream.sh
