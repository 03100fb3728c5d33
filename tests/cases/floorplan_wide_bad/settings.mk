# Settings of the derivative wide, read through its include of the base's settings
include $(PROJECT_DIR)/flow/config_wide.mk
