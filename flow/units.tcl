# UNITS AND BANDS

# Patterns on instance paths from the RTL hierarchy, most specific first.
set unit_patterns {
    state_store u_solver.u_state_store.*
    interp      u_gain_path.u_interp.*
    converter   u_gain_path.u_converter.*
    gain_path   u_gain_path.*
    solver      u_solver.*
    pixel_in    u_pixel_in.*
    power_est   u_power_est.*
    pixel_gain  u_pixel_gain.*
    init        u_init.*
    axi         u_axi_slave.*
    config      u_core_config.*
    reset       u_rst_*
}

set unit_band {
    state_store south
    solver solver  converter solver  gain_path solver  init solver
    pixel_in pixel  power_est pixel  interp pixel  pixel_gain pixel
    axi north  config north  reset north
}

proc unit_of {name} {
    foreach {unit pattern} $::unit_patterns {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return ""
}
