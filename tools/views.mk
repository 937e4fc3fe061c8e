# Hand-off view sessions

VIEWS_THREADS = 4
VIEWS_SESSION = $(if $(PNR_EXE),,$(error PNR_EXE is not set, tools/tools.mk names the place-and-route tool)) \
	$(PNR_EXE) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
