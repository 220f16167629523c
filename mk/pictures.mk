.PHONY: pictures
# layout pictures for runs/, drawn by the OpenROAD viewer under a virtual display and cut to eight colours
pictures: build/baltrum_slice/3_place.odb build/baltrum_top/3_place.odb
	xvfb-run -a env PICTURE_DB=build/baltrum_slice/3_place.odb PICTURE_PNG=$(CURDIR)/runs/slice_place.png openroad -no_init flow/lib/picture.tcl
	xvfb-run -a env PICTURE_DB=build/baltrum_top/3_place.odb PICTURE_PNG=$(CURDIR)/runs/top_place.png openroad -no_init flow/lib/picture.tcl
	for picture in runs/slice_place.png runs/top_place.png; do convert $$picture -colors 8 PNG8:$$picture; done
