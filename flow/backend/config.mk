# Partition settings from the clock tree on
# The level's own settings come first, so that the stages up to placement
# see exactly the same configuration.
include $(LEVEL_CONFIG)
include $(COMMON_DIR)/backend/backend.mk
