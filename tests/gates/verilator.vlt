`verilator_config

// Eight slices share one model
no_inline -module "swz_slice"
