# Release 1.1: functional ECO on the released top

# Patched copy of the sources
# Release 1.0's rtl/ and tb/ stay as they are, so that make still rebuilds its
# database. The patches in eco/ apply to a copy, and the copy's design file
# names the copied sources.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source:
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do echo "eco-source: applying $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' design.json > $(ECO_BUILD)/design.json
	@echo "eco-source: patched sources in $(ECO_SOURCE), design file $(ECO_BUILD)/design.json"
