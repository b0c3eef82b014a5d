# Layout settings of the 130 MHz grade, over flow/config.mk
