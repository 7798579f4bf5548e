# PICTURES OF THE DOCUMENTS
# make doc-pictures writes the pictures in doc/images that show released layouts, from the
# build of a make signoff run: the layouts of release 1.6's 900 MHz partition and of both
# grades' tops, the 1 GHz grade's spine map, and the IR maps of both grades' tops. The flow
# draws each of them (its layout picture rules and the IR map check); the partition's
# layout is scaled down by ImageMagick (package imagemagick) with its date chunks left out,
# and the rest are copied as drawn. The copies are named with = since the levels' makefiles
# are read after this one. doc/images/README.rst gives each picture's release and the run
# whose build drew it.
DOC_IMAGES := doc/images
DOC_PICTURE_WIDTH := 640
DOC_PICTURE_COPIES = \
  $(G900_BUILD)/spares/cluster/final.png=cluster_routed.png \
  $(GHZ_SPARES_TOP)/final.png=cluster_1ghz_routed.png \
  $(GHZ_TOP)/spine/congestion.png=spine_congestion_1ghz.png \
  $(G900_BUILD)/checks/ir/$(CLUSTER)_VDD.png=cluster_ir_vdd.png \
  $(G900_BUILD)/checks/ir/$(CLUSTER)_VSS.png=cluster_ir_vss.png \
  $(GHZ_CHECKS)/ir/$(CLUSTER)_VDD.png=cluster_1ghz_ir_vdd.png \
  $(GHZ_CHECKS)/ir/$(CLUSTER)_VSS.png=cluster_1ghz_ir_vss.png
DOC_PARTITION_PICTURE = $(G900_BUILD)/spares/partition/final.png

.PHONY: doc-pictures
doc-pictures:
	@for pair in $(DOC_PICTURE_COPIES); do \
	  test -s $${pair%%=*} || { echo "doc-pictures: no $${pair%%=*}; run make signoff first"; exit 1; }; \
	  cp $${pair%%=*} $(DOC_IMAGES)/$${pair#*=} && echo "doc-pictures: $(DOC_IMAGES)/$${pair#*=} from $${pair%%=*}"; \
	done
	@test -s $(DOC_PARTITION_PICTURE) || { echo "doc-pictures: no $(DOC_PARTITION_PICTURE); run make signoff first"; exit 1; }
	convert $(DOC_PARTITION_PICTURE) -resize $(DOC_PICTURE_WIDTH)x -strip -define png:exclude-chunks=date,time \
	  PNG8:$(DOC_IMAGES)/partition_routed.png
	@echo "doc-pictures: $(DOC_IMAGES)/partition_routed.png from $(DOC_PARTITION_PICTURE)"
