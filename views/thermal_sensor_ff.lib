/* Thermal sensor interface view, FF corner. The interface figures are the same at every corner. */
library (thermal_sensor_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  type (reading_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (thermal_sensor) {
    area : 320;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* The 1.5 mW draw is given as leakage, because the sensor takes it continuously whatever its pins do. */
    cell_leakage_power : 1500000000;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 1.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("900"); }
        fall_constraint (scalar) { values ("900"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("200"); }
        fall_constraint (scalar) { values ("200"); }
      }
    }
    bus (reading) {
      bus_type : reading_bus;
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1800"); }
        cell_fall (scalar) { values ("1800"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1800"); }
        cell_fall (scalar) { values ("1800"); }
        rise_transition (scalar) { values ("40"); }
        fall_transition (scalar) { values ("40"); }
      }
    }
  }
}
