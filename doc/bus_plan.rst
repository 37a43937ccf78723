..  ---------------------------------------------------------------------------
..  bus_plan.rst
..  Long buses of the block, stations, layers and repeaters
..  ---------------------------------------------------------------------------

=====================================
Mottramite-EVM bus plan
=====================================

1 Buses
=======

Six buses of ``mottramite_evm`` run across most of the core. The observation
stream enters on the west edge and fans out to the four lanes. The weight and
reference streams enter on the east edge, and the weight data travels west
over the field of weight banks. Each lane reads its banks in its own column
and hands its result east to the back end. The back end writes its words into
the grid macros, and host reads of those macros leave through the crossing to
the AHB-Lite pins on the south edge.

Coordinates are given in micrometres from the lower left corner of the die.
The core begins at 2.16 um on both axes, the south macro row spans y =
2.2 to 44.2 um, the north row y = 100.6 to 142.6 um, and the central channel
lies between them. The columns of the specification, section 10.2, lie at the
positions of the following table.

============  ==============
Column        x (um)
============  ==============
Input region  2.2 to 51.7
Lane 0        51.7 to 101.3
Lane 1        101.3 to 150.9
Lane 2        150.9 to 200.5
Lane 3        200.5 to 250.1
Back end      250.1 to 349.2
============  ==============

2 Measurement
=============

The station, wire and repeater figures of sections 3 to 8 come from the final
database of run 66 (commit ``e9e4272``), which
``scripts/bus_plan.py`` reads with OpenDB. The script writes the tables of
those sections, and they are not edited by hand. It finds each station by a
pattern on instance or port names and follows the nets from the station's
outputs, or from the input pins, through buffers, inverters and logic to the
data inputs of the next station. It stops at every register and macro and does
not follow scan inputs. The routed length of every net is decoded from its
wire, layer by layer, and checked against the length that OpenDB stores for
the net. The script stops with an error when a station matches nothing, when
no routed path joins two stations, when a net has no wire, or when signal wire
lies on M8 or M9, which carry power only. Every figure in the tables is
therefore measured.

The columns of the tables have the meaning given below.

===================  ===========================================================
Column               Meaning
===================  ===========================================================
Station              Registers, macro pins or ports of the station as named in
                     the database, with lane and bit indices folded
Count                Registers, macros or ports of the station on the bus
Placed at            Box around the placed cells or pins of the station
From                 Row of the station that drives this one
Bits                 Source bits of that row that reach this station
Loads per bit        Station inputs reached, divided by the source bits
Length               Largest Manhattan distance from a source pin to a station
                     input that it reaches
Wire per bit         Routed wire that one source bit drives on its way to the
                     station, through repeaters and select logic, mean and
                     largest over the bits
Layers               Share of the routed wire of the row on M1 to M7
Repeaters per bit    Buffers and inverters on the paths of one bit
Hold buffers         Repeaters that hold repair inserted (instances ``hold*``)
Gap                  Manhattan distance between consecutive cells on a path
                     (source pin, repeater, gate, station input)
===================  ===========================================================

A net behind a multiplexer counts for every bit that feeds it, so the wire per
bit of a row with fewer loads than bits (a buffer read or a bank select) is
more than the row's wire divided by its bits. Where a station is loaded
through arithmetic (the equalizer's multiplier and adder, the estimator's
accumulators and the squares of the error unit and of the reference), only the
wire from the source through its repeaters to the first gate is counted,
because the nets beyond it belong to the unit. The length of such a row still
runs to the station's register. The scan flip-flops of the library have an
inverting output only, so most register sources drive one inverter next to the
register, which counts as a repeater.

The latency rows give the figures of ``scripts/latency.py`` in netlist
simulation of the final netlist of run 66, beside the bounds of the
specification, section 6. The other buses have no latency figure.

The observation slice puts one register between the port and the input
register, so the last sample reaches its RB sum in 13 cycles, one inside the
bound. The weight and reference stations each add a cycle on their own
stream, for which the specification gives no bound.

3 Observation stream
====================

The observation stream carries one sample a cycle, 12-bit I and Q in
``obs_tdata[23:0]``, from the west pins through the input register of
``u_obs_in`` and the sample station of ``u_staging`` to the operand registers
of all four lanes. The framing bits ``obs_tuser`` and ``obs_tlast`` go to the
control and are not listed. The following table gives the observation bus in
run 66.

..  table observation

+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| No. | Station                           | Count | Placed at (um)  | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                   |       |                 |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                   |       |                 |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |              |
+=====+===================================+=======+=================+======+======+=======+========+===============+======================+============+=============+==============+
| 1   | obs_tdata[23:0] pins              | 24    | x 0.0 to 0.1    |      |      |       |        |               |                      |            |             |              |
|     |                                   |       | y 45.9 to 79.7  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 2   | u_obs_slice.{out_data,            | 48    | x 8.8 to 12.9   | 1    | 24   | 2     | 32.9   | 44.6 / 61.1   | 0/31/42/23/2/2/0     | 5.96 / 6   | 4.92        | 3.9 / 25.4   |
|     | spare_data_q}                     |       | y 64.3 to 71.0  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 3   | u_obs_in.beat_sample              | 24    | x 52.7 to 65.0  | 2    | 24   | 1     | 56.3   | 54.9 / 122.4  | 0/36/8/48/1/7/0      | 1.00 / 1   | 0.00        | 7.9 / 23.2   |
|     |                                   |       | y 67.0 to 72.1  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 4   | u_staging.station_sample          | 24    | x 60.9 to 88.3  | 3    | 24   | 1     | 32.8   | 18.6 / 46.5   | 0/28/11/45/1/15/0    | 1.00 / 1   | 0.00        | 3.8 / 27.5   |
|     |                                   |       | y 65.6 to 71.8  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 5   | g_lane[*].u_lane.{negate_i_first, | 96    | x 75.0 to 194.7 | 4    | 24   | 4     | 138.4  | 138.9 / 196.0 | 0/8/17/72/2/1/0      | 2.29 / 4   | 0.00        | 15.0 / 116.9 |
|     | negate_q_first, operand_sample_q} |       | y 56.2 to 81.3  |      |      |       |        |               |                      |            |             |              |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| Latency, last antenna sample at the port to its error term in the RB sum: 13 cycles in netlist simulation of run 66, bound 14                                                     |
+-----+-----------------------------------+-------+-----------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+

Synthesis keeps the odd bits of each lane's operand sample as the Booth sign
registers ``negate_i_first`` and ``negate_q_first``, so row 5 names three
registers for the 24 bits of each lane. The register slice of row 2 stands in
the input region beside the pins. The input register stands at the west end
of lane 0's column (x = 52.7 to 65.0 um), so row 3 crosses the input region
as a register-to-register path of a whole cycle. The fan-out
of row 5 to the four lanes has the largest repeater gap of the bus.

4 Weight stream
===============

The weight stream carries 128 bits a beat from the east pins to the loader.
The loader pairs two beats into one 64-bit word for every layer and writes the
idle set of all four layers on the odd beat (specification, section 5), so the
write data of layer L reaches the four banks in lane L's column. The following
table gives the weight stream in run 66.

..  table weight_load

+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| No. | Station                            | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                    |       |                  |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                    |       |                  |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |              |
+=====+====================================+=======+==================+======+======+=======+========+===============+======================+============+=============+==============+
| 1   | wgt_tdata[127:0] pins              | 128   | x 351.2 to 351.4 |      |      |       |        |               |                      |            |             |              |
|     |                                    |       | y 45.3 to 79.8   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 2   | u_wgt_load.beat_data_q             | 128   | x 336.0 to 340.4 | 1    | 128  | 1     | 23.7   | 22.3 / 65.8   | 0/53/22/23/1/2/0     | 8.24 / 9   | 6.99        | 2.4 / 11.5   |
|     |                                    |       | y 45.4 to 80.7   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 3   | u_wgt_load.{even_q, write_data}    | 384   | x 73.8 to 234.5  | 2    | 128  | 2     | 265.4  | 193.5 / 312.1 | 0/8/3/63/0/26/0      | 2.17 / 3   | 0.00        | 31.9 / 119.5 |
|     |                                    |       | y 44.3 to 81.5   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| 4   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  | 3    | 256  | 4     | 120.2  | 144.4 / 190.0 | 0/5/33/22/37/0/3     | 5.45 / 9   | 2.41        | 20.6 / 93.1  |
|     | wd_in                              |       | y 2.2 to 142.6   |      |      |       |        |               |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                      |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+--------------+

The port register of row 2 stands at most 15.4 um west of its pins. The
pairing registers of row 3 are spread along the lane columns near the banks,
so row 3 is the longest register-to-register hop of this plan and runs mostly
on M4 and M6. Of the 5.45 repeaters a bit of the write data in row 4, 2.41
are hold buffers at the bank inputs, which the macros' 50 ps input hold at
FF calls for (specification, section 10.5).

5 Reference stream
==================

The reference stream carries one 64-bit beat, the ideal symbols of the four
layers, from the east pins into the eight entries of the reference buffer. At
each hand-off the staging unit takes the head entry into ``record_x_q`` and
then ``handoff_x``, and the equalizer squares each layer's reference for the
error unit. The following table gives the reference bus in run 66.

..  table reference

+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per     | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                |       |                  |      |      | per   | (um)   | bit, mean /  | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                |       |                  |      |      | bit   |        | max (um)     | (%)                  | mean / max | bit, mean   |              |
+=====+================================+=======+==================+======+======+=======+========+==============+======================+============+=============+==============+
| 1   | ref_tdata[63:0] pins           | 64    | x 351.2 to 351.4 |      |      |       |        |              |                      |            |             |              |
|     |                                |       | y 80.9 to 98.1   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 2   | u_ref_slice.{out_data,         | 128   | x 338.6 to 349.1 | 1    | 64   | 2     | 20.0   | 34.0 / 47.2  | 0/20/49/24/5/2/0     | 5.00 / 5   | 3.98        | 3.1 / 11.9   |
|     | spare_data_q}                  |       | y 77.5 to 96.1   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 3   | u_ref_fifo.entries             | 512   | x 311.4 to 346.9 | 2    | 64   | 8     | 42.1   | 25.4 / 70.3  | 0/16/37/43/0/3/0     | 1.59 / 4   | 0.58        | 4.3 / 37.3   |
|     |                                |       | y 70.2 to 94.5   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 4   | u_staging.record_x_q           | 64    | x 312.4 to 335.3 | 3    | 512  | 0.12  | 30.7   | 18.1 / 100.5 | 0/28/45/24/1/2/0     | 0.38 / 1   | 0.00        | 1.2 / 27.1   |
|     |                                |       | y 78.6 to 88.8   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 5   | u_staging.handoff_x            | 64    | x 232.8 to 334.7 | 4    | 64   | 1     | 84.2   | 18.3 / 160.9 | 0/13/16/55/0/15/0    | 0.14 / 1   | 0.00        | 4.9 / 81.9   |
|     |                                |       | y 79.1 to 86.9   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 6   | u_equalizer.{later_x_q, x_i,   | 64    | x 225.7 to 331.9 | 5    | 64   | 1     | 109.4  | 44.4 / 123.6 | 0/9/16/63/0/12/0     | 1.77 / 4   | 0.30        | 10.0 / 105.7 |
|     | x_layer_q}                     |       | y 66.7 to 91.3   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 7   | u_equalizer.{ref_square_i,     | 28    | x 253.1 to 261.1 | 6    | 16   | 1.75  | 40.2   | 52.5 / 78.1  | 0/38/50/12/0/0/0     | 3.81 / 5   | 0.00        | 5.7 / 30.9   |
|     | ref_square_q}                  |       | y 58.9 to 68.3   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 8   | u_error.{square_ref_i_q,       | 28    | x 258.4 to 275.8 | 7    | 28   | 1     | 29.7   | 17.9 / 53.4  | 0/27/43/30/0/0/0     | 1.00 / 1   | 0.00        | 3.8 / 23.5   |
|     | square_ref_q_q}                |       | y 56.7 to 60.2   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                 |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+

The register slice of row 2 stands at the east edge beside its pins. The
staging unit's record registers stand in the back end next to the buffer, and
its hand-off registers stand from x = 232.8 um east, in lane 3's column and
the back end, so the reference does not travel to the input region. Row 6
reaches the equalizer, which stands partly in lane 3's column, and row 7 is
loaded through the squares.

6 Weight bank read
==================

While armed, each lane reads the active set's banks of the next expected
antenna on every cycle. The weight address register drives the address pins of
all 16 banks through the read and write address multiplexer of each set and
bank. The banks return their words to the read-data stations, which synthesis
names after the output ``weight_word``, and each lane selects its operand from
its two stations. The following table gives the read path in run 66, with the
address in rows 1 and 2 and the data in rows 3 to 5.

..  table weight_read

+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| No. | Station                            | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit,  | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                    |       |                  |      |      | per   | (um)   | mean / max     | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                    |       |                  |      |      | bit   |        | (um)           | (%)                  | mean / max | bit, mean   |              |
+=====+====================================+=======+==================+======+======+=======+========+================+======================+============+=============+==============+
| 1   | u_wgt_addr.read_address            | 8     | x 212.6 to 224.7 |      |      |       |        |                |                      |            |             |              |
|     |                                    |       | y 65.3 to 68.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 2   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  | 1    | 8    | 16    | 229.5  | 993.5 / 1020.7 | 0/16/12/20/8/43/0    | 12.00 / 12 | 0.00        | 32.6 / 107.5 |
|     | addr_in                            |       | y 2.2 to 142.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 3   | u_wgt_store.u_wbank_l*_s*_b*.u_ram | 16    | x 51.7 to 250.1  |      |      |       |        |                |                      |            |             |              |
|     | rd_out                             |       | y 2.2 to 142.6   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 4   | u_wgt_store.weight_word            | 512   | x 68.8 to 227.7  | 3    | 1024 | 0.5   | 65.7   | 32.3 / 66.4    | 0/29/53/12/6/0/0     | 0.08 / 1   | 0.00        | 9.9 / 51.1   |
|     |                                    |       | y 32.9 to 111.8  |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| 5   | g_lane[*].u_lane.operand_weight_q  | 128   | x 67.2 to 211.8  | 4    | 512  | 0.25  | 83.2   | 37.2 / 117.4   | 0/8/41/6/44/0/2      | 1.00 / 2   | 0.00        | 8.2 / 62.2   |
|     |                                    |       | y 47.2 to 85.0   |      |      |       |        |                |                      |            |             |              |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+
| Latency, weight bank address to lane operand: 3 cycles in netlist simulation of run 66, bound 4                                                                                      |
+-----+------------------------------------+-------+------------------+------+------+-------+--------+----------------+----------------------+------------+-------------+--------------+

The weight address register stands in lane 3's column and not in the input
region of the floorplan, so its farthest loads are lane 0's banks. Its
fan-out to 16 banks carries the most repeaters per bit of this plan, 12.0 a
bit with a largest gap of 107.5 um. The weight bound is met with one cycle
to spare.

7 Lane results
==============

Each lane hands its 36-bit result ``ys`` to the equalizer with the hand-off of
its subcarrier (specification, section 9.1). The equalizer's products go to
the channel estimator on DMRS symbols and to the error unit on data symbols,
the estimator's sums go to the divider, and the divider's estimate words and
the error unit's sum words are written to the grid macros. The following table
gives these paths in run 66. Rows 1, 7 and 9 are sources.

..  table lane_results

+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per bit, | Layers               | Repeaters  | Hold        | Gap mean /  |
|     |                                |       |                  |      |      | per   | (um)   | mean / max    | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)    |
|     |                                |       |                  |      |      | bit   |        | (um)          | (%)                  | mean / max | bit, mean   |             |
+=====+================================+=======+==================+======+======+=======+========+===============+======================+============+=============+=============+
| 1   | g_lane[*].u_lane.ys            | 144   | x 129.8 to 176.1 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 78.0 to 92.1   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 2   | u_equalizer.{later_ys_q,       | 284   | x 164.0 to 227.0 | 1    | 144  | 1.97  | 106.7  | 17.6 / 70.8   | 0/24/18/56/0/2/0     | 1.69 / 3   | 0.50        | 5.6 / 46.3  |
|     | tree_i_q, tree_q_q}            |       | y 69.4 to 100.7  |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 3   | u_equalizer.{corr_i, corr_q}   | 54    | x 216.4 to 234.6 | 2    | 176  | 0.31  | 46.6   | 4.9 / 48.8    | 0/42/42/16/0/0/0     | 0.14 / 2   | 0.00        | 1.9 / 10.1  |
|     |                                |       | y 66.7 to 91.3   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 4   | u_chest.{rb_corr_i, rb_corr_q} | 240   | x 237.4 to 279.6 | 3    | 54   | 4.44  | 62.6   | 40.9 / 118.8  | 0/18/37/42/1/3/0     | 2.22 / 4   | 0.00        | 11.2 / 55.5 |
|     |                                |       | y 68.3 to 96.7   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 5   | u_divider.{held_corr_i_q,      | 240   | x 240.6 to 280.9 | 4    | 240  | 1     | 22.7   | 9.6 / 79.5    | 0/38/39/22/1/1/0     | 1.00 / 1   | 0.00        | 1.5 / 19.0  |
|     | held_corr_q_q}                 |       | y 72.4 to 98.5   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 6   | u_error.{square_carry_q,       | 63    | x 227.9 to 258.1 | 3    | 32   | 1.97  | 59.4   | 142.7 / 194.7 | 0/29/49/21/1/0/0     | 9.19 / 16  | 0.00        | 6.6 / 30.5  |
|     | square_sum_q}                  |       | y 44.3 to 56.4   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 7   | u_divider.estimate_write_data  | 61    | x 268.9 to 280.4 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 100.2 to 130.9 |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 8   | u_grid.u_grid_est_l*.u_ram     | 4     | x 250.1 to 349.2 | 7    | 61   | 4     | 84.7   | 87.3 / 140.6  | 0/12/10/37/0/40/0    | 5.90 / 7   | 3.90        | 11.0 / 52.0 |
|     | wd_in                          |       | y 100.6 to 142.6 |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 9   | u_error.sum_write_data         | 64    | x 264.3 to 282.4 |      |      |       |        |               |                      |            |             |             |
|     |                                |       | y 31.6 to 50.8   |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| 10  | u_grid.u_grid_sum_l*.u_ram     | 4     | x 250.1 to 349.2 | 9    | 64   | 4     | 87.7   | 91.3 / 112.2  | 0/10/20/30/1/38/0    | 4.23 / 5   | 2.23        | 14.0 / 51.8 |
|     | wd_in                          |       | y 2.2 to 44.2    |      |      |       |        |               |                      |            |             |             |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+
| Latency: part of the sample to RB sum figure of the observation stream.                                                                                                        |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+---------------+----------------------+------------+-------------+-------------+

Rows 2 to 4 and 6 are loaded through arithmetic, so their wire columns count
only the wire up to the first gate (section 2). The equalizer registers of
rows 2 and 3 stand in the lane 2 and lane 3 columns, west of the back end. The
write data of the grid macros in rows 8 and 10 carries 3.90 and 2.23 hold
buffers a bit, which the macros' 50 ps input hold at FF calls for, with the
grid macros clocked from 5.6 ps before to 2.2 ps after the register mean at
SS (``make sram-windows``).

8 Grid reads
============

A host read of a grid word is served by ``u_grid`` from one of the eight grid
macros. The word is taken into the core-side register ``grid_data_q`` of
``u_cdc``, moved into the fabric-side register ``grid_word`` when the
acknowledge toggle arrives (specification, section 8), and driven to
``ahb_hrdata`` through the register file's read multiplexer, which selects one
half. ``u_ahb`` holds no register on the read data. The following table gives
the read path in run 66.

..  table grid_read

+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| No. | Station                        | Count | Placed at (um)   | From | Bits | Loads | Length | Wire per     | Layers               | Repeaters  | Hold        | Gap mean /   |
|     |                                |       |                  |      |      | per   | (um)   | bit, mean /  | M1/M2/M3/M4/M5/M6/M7 | per bit,   | buffers per | max (um)     |
|     |                                |       |                  |      |      | bit   |        | max (um)     | (%)                  | mean / max | bit, mean   |              |
+=====+================================+=======+==================+======+======+=======+========+==============+======================+============+=============+==============+
| 1   | u_grid.u_grid_est_l*.u_ram,    | 8     | x 250.1 to 349.2 |      |      |       |        |              |                      |            |             |              |
|     | u_grid.u_grid_sum_l*.u_ram     |       | y 2.2 to 142.6   |      |      |       |        |              |                      |            |             |              |
|     | rd_out                         |       |                  |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 2   | u_cdc.grid_data_q              | 64    | x 272.3 to 296.6 | 1    | 512  | 0.12  | 150.4  | 98.7 / 225.2 | 0/9/15/18/22/34/2    | 0.39 / 1   | 0.00        | 18.9 / 101.1 |
|     |                                |       | y 26.5 to 68.3   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 3   | u_cdc.grid_word                | 64    | x 272.4 to 297.6 | 2    | 64   | 1     | 29.7   | 9.0 / 86.1   | 0/24/54/16/6/0/0     | 0.00 / 0   | 0.00        | 1.7 / 28.8   |
|     |                                |       | y 28.1 to 63.5   |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| 4   | ahb_hrdata[31:0] pins          | 32    | x 275.3 to 305.9 | 3    | 64   | 0.5   | 71.8   | 86.8 / 167.2 | 0/9/38/21/27/4/0     | 3.06 / 4   | 0.00        | 9.5 / 64.3   |
|     |                                |       | y 0.0 to 0.1     |      |      |       |        |              |                      |            |             |              |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+
| Latency: not measured in netlist simulation. The specification gives no bound.                                                                                                 |
+-----+--------------------------------+-------+------------------+------+------+-------+--------+--------------+----------------------+------------+-------------+--------------+

Row 3 is the crossing, on which the word is held stable as qualified data.

9 Updating the tables
=====================

``make bus-plan BUS_PLAN_RUN="run N"`` runs ``scripts/latency.py`` on the
final netlist and ``scripts/bus_plan.py`` on the final database of the same
build. It writes the six tables to ``build/bus_plan.rst``, each after the
comment ``.. table NAME`` that stands before the table of the same bus here,
so every table is replaced whole together with the run named in it.
``make bus-plan-bad`` runs the script on the placed database, which has no
routing, and expects it to fail.
