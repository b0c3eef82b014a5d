# Router session that writes the hand-off views (flow/views.mk)
# The views are read from the router's own database, which only the router
# opens.

VIEWS_PNR = $(PNR_EXE) -threads $(VIEWS_THREADS) -no_init -exit
