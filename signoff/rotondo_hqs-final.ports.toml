# The final revision drives request bit 112 and reads the doorbell deadline field, so it lists no port
# beyond those of the main configuration.
