// Node voltages of a supply grid that write_pg_spice wrote, fed at sign-off's source boxes
//   g++ -O2 -I/usr/include/eigen3 -o pg_solve stages/pg_solve.cpp
//   pg_solve NET.sp SINKS SOURCES OUT   (SINKS: node amperes; SOURCES: layer xlo ylo xhi yhi in DBU)
#include <Eigen/Sparse>

#include <algorithm>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Box {
  std::string layer;
  long xlo, ylo, xhi, yhi;
};

struct Resistor {
  int first, second;
  double ohms;
};

int main(int argc, char** argv) {
  if (argc < 5) {
    std::cerr << "usage: pg_solve NET.sp SINKS SOURCES OUT\n";
    return 2;
  }

  // Resistors
  std::unordered_map<std::string, int> index;
  std::vector<std::string> names;
  auto node = [&](const std::string& name) {
    auto found = index.find(name);
    if (found != index.end()) return found->second;
    int id = names.size();
    index[name] = id;
    names.push_back(name);
    return id;
  };
  std::vector<Resistor> resistors;
  std::ifstream netlist(argv[1]);
  std::string line;
  while (std::getline(netlist, line)) {
    if (line.empty() || line[0] != 'R') continue;
    std::istringstream fields(line);
    std::string label, first, second, value;
    fields >> label >> first >> second >> value;
    resistors.push_back({node(first), node(second), std::stod(value.substr(2))});
  }
  int count = names.size();

  // Sinks
  std::vector<double> amps(count, 0.0);
  std::ifstream sinks(argv[2]);
  std::string name;
  double value;
  int missing = 0;
  while (sinks >> name >> value) {
    auto found = index.find(name);
    if (found == index.end()) {
      missing++;
      continue;
    }
    amps[found->second] += value;
  }
  if (missing) {
    std::cerr << missing << " sinks name no node of the grid\n";
    return 1;
  }

  // Nodes held at the supply: those inside a source box on its layer
  std::vector<Box> boxes;
  std::ifstream sources(argv[3]);
  Box box;
  while (sources >> box.layer >> box.xlo >> box.ylo >> box.xhi >> box.yhi) boxes.push_back(box);
  std::vector<int> column(count, -1);
  int unknowns = 0;
  int held = 0;
  for (int id = 0; id < count; id++) {
    const std::string& text = names[id];
    size_t first = text.find('_');
    size_t second = text.find('_', first + 1);
    size_t third = text.find('_', second + 1);
    std::string layer = text.substr(first + 1, second - first - 1);
    long x = std::stol(text.substr(second + 1, third - second - 1));
    long y = std::stol(text.substr(third + 1));
    bool inside = false;
    if (text.rfind("Node_", 0) == 0) {
      for (const Box& source : boxes) {
        if (source.layer == layer && x >= source.xlo && x <= source.xhi && y >= source.ylo && y <= source.yhi) {
          inside = true;
          break;
        }
      }
    }
    if (inside) {
      held++;
    } else {
      column[id] = unknowns++;
    }
  }
  if (!held) {
    std::cerr << "no node lies in a source box\n";
    return 1;
  }

  // Conductance matrix
  std::vector<Eigen::Triplet<double>> entries;
  Eigen::VectorXd injected = Eigen::VectorXd::Zero(unknowns);
  for (const Resistor& resistor : resistors) {
    double siemens = 1.0 / std::max(resistor.ohms, 1e-6);
    int a = column[resistor.first];
    int b = column[resistor.second];
    if (a >= 0) entries.emplace_back(a, a, siemens);
    if (b >= 0) entries.emplace_back(b, b, siemens);
    if (a >= 0 && b >= 0) {
      entries.emplace_back(a, b, -siemens);
      entries.emplace_back(b, a, -siemens);
    }
  }
  for (int id = 0; id < count; id++) {
    if (column[id] >= 0) injected[column[id]] += amps[id];
  }
  Eigen::SparseMatrix<double> conductance(unknowns, unknowns);
  conductance.setFromTriplets(entries.begin(), entries.end());

  Eigen::SimplicialLDLT<Eigen::SparseMatrix<double>> solver;
  solver.compute(conductance);
  if (solver.info() != Eigen::Success) {
    std::cerr << "the grid's matrix could not be factored (a floating part?)\n";
    return 1;
  }
  Eigen::VectorXd volts = solver.solve(injected);

  std::ofstream out(argv[4]);
  for (int id = 0; id < count; id++) out << names[id] << " " << (column[id] >= 0 ? volts[column[id]] : 0.0) << "\n";
  std::cerr << count << " nodes, " << resistors.size() << " resistors, " << held << " held at the supply\n";
  return 0;
}
