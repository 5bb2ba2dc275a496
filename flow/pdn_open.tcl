foreach keep_out $::channel_keep_outs {
    odb::dbObstruction_destroy $keep_out
}
