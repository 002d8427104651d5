library (nfc_channel_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.507334");
    index_2("0.0018609,0.0234,0.18,0.3");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0018609,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0018609,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507334");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507297");
  }

  cell ("nfc_channel") {
    area : 1047283.740;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cfg_ack") {
      direction : output;
      capacitance : 0.0019;
      rise_capacitance : 0.001861;
      rise_capacitance_range (0.001861, 0.001861);
      fall_capacitance : 0.001861;
      fall_capacitance_range (0.001861, 0.001861);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk_half";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("1.74888,1.8495,2.53094,3.05247",\
 "1.80821,1.90883,2.59027,3.11181",\
 "1.8488,1.94942,2.63086,3.1524",\
 "1.9155,2.01612,2.69757,3.2191",\
 "2.01372,2.11434,2.79579,3.31732",\
 "2.1522,2.25282,2.93426,3.45579",\
 "2.34729,2.44791,3.12936,3.65089");
        }
        rise_transition(template_2) {
 values("0.03779,0.15833,0.2544,0.68165,1.13026,1.87262");
        }
        cell_fall(template_1) {
 values("1.72738,1.81707,2.39699,2.84048",\
 "1.78672,1.8764,2.45633,2.89981",\
 "1.82731,1.91699,2.49691,2.9404",\
 "1.89401,1.98369,2.56362,3.0071",\
 "1.99223,2.08191,2.66184,3.10532",\
 "2.13071,2.22039,2.80031,3.2438",\
 "2.3258,2.41548,2.99541,3.43889");
        }
        fall_transition(template_3) {
 values("0.03319,0.13083,0.20817,0.33702,0.91633,1.51929");
        }
      }
      timing() {
        related_pin : "clk_half";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("1.74942,1.85004,2.53149,3.05302",\
 "1.80876,1.90938,2.59082,3.11235",\
 "1.84935,1.94997,2.63141,3.15294",\
 "1.91605,2.01667,2.69811,3.21965",\
 "2.01427,2.11489,2.79633,3.31787",\
 "2.15274,2.25337,2.93481,3.45634",\
 "2.34784,2.44846,3.1299,3.65144");
        }
        rise_transition(template_2) {
 values("0.0378,0.15834,0.25441,0.68166,1.13028,1.87263");
        }
        cell_fall(template_1) {
 values("1.72813,1.81781,2.39774,2.84122",\
 "1.78747,1.87715,2.45707,2.90056",\
 "1.82805,1.91774,2.49766,2.94115",\
 "1.89476,1.98444,2.56437,3.00785",\
 "1.99298,2.08266,2.66259,3.10607",\
 "2.13145,2.22114,2.80106,3.24455",\
 "2.32655,2.41623,2.99616,3.43964");
        }
        fall_transition(template_3) {
 values("0.03322,0.13086,0.2082,0.33705,0.91636,1.51932");
        }
      }
    }
    pin("cfg_valid") {
      direction : input;
      capacitance : 0.0090;
      rise_capacitance : 0.009032;
      rise_capacitance_range (0.009032, 0.009032);
      fall_capacitance : 0.008720;
      fall_capacitance_range (0.008720, 0.008720);
      max_transition : 2.50730;
      timing() {
        related_pin : "clk_half";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("0.7048,0.69451,0.68313,0.65139,0.6177,0.56381,0.48778,0.38348,0.23751",\
 "0.7168,0.70651,0.69513,0.66338,0.6297,0.57581,0.49977,0.39548,0.24951",\
 "0.73007,0.71978,0.7084,0.67665,0.64297,0.58908,0.51305,0.40875,0.26278",\
 "0.7671,0.75681,0.74543,0.71369,0.68,0.62611,0.55008,0.44578,0.29981",\
 "0.80972,0.79943,0.78805,0.7563,0.72262,0.66873,0.5927,0.4884,0.34243",\
 "0.87976,0.86947,0.85809,0.82634,0.79266,0.73877,0.66273,0.55844,0.41247",\
 "0.98289,0.9726,0.96122,0.92947,0.89579,0.8419,0.76586,0.66157,0.5156",\
 "1.12829,1.118,1.10662,1.07487,1.04119,0.9873,0.91126,0.80697,0.661",\
 "1.33314,1.32285,1.31147,1.27972,1.24604,1.19215,1.11611,1.01182,0.86585");
        }
        fall_constraint(template_4) {
 values("0.7132,0.70367,0.69312,0.66368,0.62873,0.57411,0.49797,0.39738,0.26153",\
 "0.7252,0.71567,0.70512,0.67568,0.64073,0.58611,0.50997,0.40938,0.27353",\
 "0.73847,0.72894,0.71839,0.68895,0.654,0.59938,0.52324,0.42265,0.2868",\
 "0.77551,0.76597,0.75542,0.72598,0.69103,0.63641,0.56028,0.45968,0.32383",\
 "0.81812,0.80859,0.79804,0.7686,0.73365,0.67903,0.60289,0.5023,0.36645",\
 "0.88816,0.87863,0.86808,0.83864,0.80369,0.74907,0.67293,0.57234,0.43649",\
 "0.99129,0.98176,0.97121,0.94177,0.90682,0.8522,0.77606,0.67547,0.53962",\
 "1.13669,1.12716,1.11661,1.08717,1.05222,0.9976,0.92146,0.82087,0.68502",\
 "1.34154,1.33201,1.32146,1.29202,1.25707,1.20245,1.12631,1.02572,0.88987");
        }
      }
      timing() {
        related_pin : "clk_half";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("2.80167,2.81306,2.82565,2.86079,2.89813,2.95792,3.04239,3.15853,3.32163",\
 "2.79082,2.8022,2.8148,2.84993,2.88728,2.94707,3.03153,3.14767,3.31078",\
 "2.77881,2.79019,2.80279,2.83792,2.87527,2.93506,3.01952,3.13567,3.29877",\
 "2.7453,2.75669,2.76928,2.80442,2.84176,2.90156,2.98602,3.10216,3.26526",\
 "2.70674,2.71813,2.73072,2.76586,2.8032,2.863,2.94746,3.0636,3.22671",\
 "2.64338,2.65476,2.66736,2.70249,2.73984,2.79963,2.88409,3.00023,3.16334",\
 "2.55007,2.56145,2.57405,2.60918,2.64653,2.70632,2.79078,2.90692,3.07003",\
 "2.41852,2.4299,2.44249,2.47763,2.51497,2.57477,2.65923,2.77537,2.93848",\
 "2.23318,2.24456,2.25715,2.29229,2.32963,2.38943,2.47389,2.59003,2.75314");
        }
        fall_constraint(template_4) {
 values("2.49376,2.5043,2.51597,2.54852,2.58724,2.64781,2.73231,2.84428,2.99681",\
 "2.4829,2.49345,2.50512,2.53767,2.57639,2.63695,2.72146,2.83343,2.98596",\
 "2.47089,2.48144,2.49311,2.52566,2.56438,2.62495,2.70945,2.82142,2.97395",\
 "2.43739,2.44794,2.4596,2.49216,2.53087,2.59144,2.67594,2.78792,2.94044",\
 "2.39883,2.40938,2.42104,2.4536,2.49232,2.55288,2.63738,2.74936,2.90188",\
 "2.33546,2.34601,2.35767,2.39023,2.42895,2.48951,2.57401,2.68599,2.83852",\
 "2.24215,2.2527,2.26437,2.29692,2.33564,2.39621,2.48071,2.59268,2.74521",\
 "2.1106,2.12115,2.13281,2.16537,2.20409,2.26465,2.34915,2.46113,2.61365",\
 "1.92526,1.93581,1.94747,1.98003,2.01875,2.07931,2.16381,2.27579,2.42831");
        }
      }
    }
  }
}
