spare_19_oai22_2
spare_3_aoi22_1
spare_79_aoi22_3
