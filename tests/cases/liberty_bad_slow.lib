/* ---------------------------------------------------------------------------
   liberty_bad_slow.lib: model of the small block, two inputs misstated
   --------------------------------------------------------------------------- */

library (liberty_bad_slow) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  capacitive_load_unit (1, fF);
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  nom_process             : 1.0;
  nom_temperature         : 100.0;
  nom_voltage             : 0.63;

  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  cell (liberty_bad) {
    pin (clk) {
      direction   : input;
      clock       : true;
      capacitance : 0.6;
    }

    /* As laid out */
    pin (in_a) {
      direction   : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-15.7"); }
        fall_constraint (scalar) { values ("-26.5"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("27.9"); }
        fall_constraint (scalar) { values ("47.2"); }
      }
    }

    /* Setup 80 ps short of the layout's */
    pin (in_b) {
      direction   : input;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-78.1"); }
        fall_constraint (scalar) { values ("-86.8"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("11.0"); }
        fall_constraint (scalar) { values ("27.9"); }
      }
    }

    /* No checks, although the layout captures it */
    pin (in_c) {
      direction   : input;
      capacitance : 0.5;
    }

    pin (out_y) {
      direction   : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("111.3"); }
        rise_transition (scalar) { values ("20.0"); }
        cell_fall (scalar) { values ("111.3"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
