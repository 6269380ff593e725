# Functional ECO of the top on its routed database

# ECO RTL
# Release 1.0's RTL stays in rtl/, so make still rebuilds the base from it.
# The ECO's RTL changes are patches in eco/, applied to a copy.
ECO_BUILD = $(PROJECT)/build/eco
ECO_RTL = $(ECO_BUILD)/rtl
ECO_PATCHES = $(sort $(wildcard $(PROJECT)/eco/*.patch))

.PHONY: eco-rtl

eco-rtl: $(ECO_RTL)/.patched

$(ECO_RTL)/.patched: $(wildcard $(PROJECT)/rtl/*.sv $(PROJECT)/rtl/*/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r $(PROJECT)/rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@
