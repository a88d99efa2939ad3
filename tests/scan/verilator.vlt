`verilator_config

// The tile is built once as its own block and serves all sixteen instances.
hier_block -module "mlse_tile"
