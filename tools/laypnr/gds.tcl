# The layout with the kit's cells as instances, on the platform's layer map.
write_gds -tech $::flow_platform/KLayout/asap7.lyt -cells $::gds_cells -allow_empty $::gds_empty_cells \
    $::gds_file
